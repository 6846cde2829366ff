module ptw_slice_replay #(
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    write_valid,
  input  logic                    write_first,
  input  logic                    write_last,
  input  logic [5:0]              write_tag,
  input  logic [3:0]              write_mask,
  input  logic [3:0][1:0]         write_state,
  input  logic [3:0][33:0]        write_data,
  input  logic [3:0][1:0]         write_leader,

  input  logic                    fill_take,
  input  logic [15:0]             fill_entry,
  input  logic [33:0]             fill_result,

  output logic                    retry_valid,
  output logic [33:0]             retry_key,
  input  logic [1:0]              retry_state,
  input  logic [33:0]             retry_data,

  input  logic                    return_enable,
  output logic                    return_valid,
  output logic [5:0]              return_tag,
  output logic [3:0][33:0]        return_result,

  output logic [$clog2(DEPTH):0]  complete_count,
  output logic                    empty
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] PARKED = 2'd2;

  logic [DEPTH-1:0]                valid_q;
  logic [DEPTH-1:0]                split_q;
  logic [DEPTH-1:0][5:0]           tag_q;
  logic [DEPTH-1:0][3:0][1:0]      state_q;
  logic [DEPTH-1:0][3:0][33:0]     data_q;
  logic [DEPTH-1:0]                piece_entry_q;

  // entry for a new quad
  logic [DEPTH-1:0]                alloc;

  assign alloc = lowest_entry(~valid_q);

  function automatic logic [DEPTH-1:0] lowest_entry(input logic [DEPTH-1:0] request);
    return request & ~(request - DEPTH'(1));
  endfunction

  // completed entries and return
  logic [DEPTH-1:0]                complete;
  logic [DEPTH-1:0]                return_select;

  genvar ge;
  genvar gq;
  generate
    for (ge = 0; ge < DEPTH; ge++) begin : g_complete
      logic [3:0][1:0] state;

      assign state = state_q[ge];
      assign complete[ge] = valid_q[ge] && !split_q[ge] && state[0] == DONE && state[1] == DONE
                            && state[2] == DONE && state[3] == DONE;
    end
  endgenerate

  assign return_select = return_enable ? lowest_entry(complete) : '0;
  assign return_valid = |return_select;

  always_comb begin
    return_tag = '0;
    return_result = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (return_select[e]) begin
        return_tag = return_tag | tag_q[e];
        return_result = return_result | data_q[e];
      end
    end
  end

  always_comb begin
    complete_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      complete_count = complete_count + ($clog2(DEPTH) + 1)'(complete[e]);
    end
  end

  assign empty = ~|valid_q;

  // retry lane target, one parked page per cycle
  // The pick is round robin over the parked probes, from the one after the last pick, so every
  // parked probe is compared while later quads keep coming. The target is an index, not a state
  // machine, so FSM extraction is kept off it.
  localparam int PROBE_WIDTH = INDEX_WIDTH + 2;

  logic                            retry_valid_q;
  (* fsm_encoding = "none" *)
  logic [INDEX_WIDTH-1:0]          retry_entry_q;
  logic [3:0]                      retry_probes_q;
  logic [33:0]                     retry_key_q;
  (* fsm_encoding = "none" *)
  logic [PROBE_WIDTH-1:0]          pick_next_q;
  logic [DEPTH-1:0][3:0][1:0]      leader_q;
  logic [4*DEPTH-1:0]              parked;
  logic [4*DEPTH-1:0]              parked_after;
  logic [4*DEPTH-1:0]              parked_select;
  logic [INDEX_WIDTH-1:0]          parked_entry;
  logic [1:0]                      parked_probe;
  logic [33:0]                     parked_key;
  logic [3:0][1:0]                 parked_leaders;
  logic [3:0]                      parked_states;
  logic [3:0]                      parked_probes;
  logic [DEPTH-1:0]                parked_entry_hit;
  logic [DEPTH-1:0][3:0]           entry_parked;

  logic [4*DEPTH-1:0][33:0]        probe_data;

  generate
    for (ge = 0; ge < DEPTH; ge++) begin : g_parked
      for (gq = 0; gq < 4; gq++) begin : g_probe
        logic [1:0] state;

        assign state = state_q[ge][gq];
        assign probe_data[4*ge+gq] = data_q[ge][gq];
        assign parked[4*ge+gq] = valid_q[ge] && state == PARKED
                                 && !(retry_valid_q && retry_entry_q == INDEX_WIDTH'(ge) && retry_probes_q[gq]);
        assign parked_after[4*ge+gq] = PROBE_WIDTH'(4*ge+gq) >= pick_next_q;
        assign entry_parked[ge][gq] = state == PARKED;
      end
      assign parked_entry_hit[ge] = |parked_select[4*ge+3:4*ge];
    end
  endgenerate

  assign parked_select = |(parked & parked_after) ? lowest_probe(parked & parked_after) : lowest_probe(parked);

  function automatic logic [4*DEPTH-1:0] lowest_probe(input logic [4*DEPTH-1:0] request);
    return request & ~(request - (4*DEPTH)'(1));
  endfunction

  always_comb begin
    parked_entry = '0;
    parked_probe = '0;
    parked_key = '0;
    parked_leaders = '0;
    parked_states = '0;
    for (int i = 0; i < 4 * DEPTH; i++) begin
      if (parked_select[i]) begin
        parked_entry = parked_entry | INDEX_WIDTH'(i / 4);
        parked_probe = parked_probe | 2'(i % 4);
        parked_key = parked_key | probe_data[i];
      end
    end
    // the picked entry's words, one index deep, since Icarus rejects two variable indices
    for (int e = 0; e < DEPTH; e++) begin
      if (parked_entry_hit[e]) begin
        parked_leaders = parked_leaders | leader_q[e];
        parked_states = parked_states | entry_parked[e];
      end
    end
  end

  // The probes of one quad on one page share a leader, and a retry answers all of them, so they
  // keep one miss-table entry and one result.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      parked_probes[q] = parked_states[q] && parked_leaders[q] == parked_leaders[parked_probe];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid_q <= 1'b0;
      retry_entry_q <= '0;
      retry_probes_q <= '0;
      retry_key_q <= '0;
      pick_next_q <= '0;
    end else begin
      retry_valid_q <= |parked_select;
      retry_entry_q <= parked_entry;
      retry_probes_q <= parked_probes;
      retry_key_q <= parked_key;
      if (|parked_select) begin
        pick_next_q <= {parked_entry, parked_probe} + PROBE_WIDTH'(1);
      end
    end
  end

  assign retry_valid = retry_valid_q;
  assign retry_key = retry_key_q;

  // entry updates
  // A probe is written by at most one source in a cycle: the quad's own pieces write only pending
  // probes, fills only waiting ones and the retry lane only its parked targets. Each probe has its
  // own clock gate, so an unwritten probe needs no hold path. A retry outcome is dropped in a
  // cycle that takes a fill, so fills and retries share one update bus, and the probe stays parked
  // for a later retry.
  logic [DEPTH-1:0]                first_write;
  logic [DEPTH-1:0]                piece_write;
  logic [1:0]                      update_state;
  logic [33:0]                     update_data;

  assign update_state = fill_take ? DONE : retry_state;
  assign update_data = fill_take ? fill_result : retry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      piece_entry_q <= '0;
    end else begin
      valid_q <= (valid_q | first_write) & ~return_select;
      if (write_valid) begin
        piece_entry_q <= write_last ? '0 : (write_first ? alloc : piece_entry_q);
      end
    end
  end

  generate
    for (ge = 0; ge < DEPTH; ge++) begin : g_entry
      logic            header_clk;
      logic            entry_split_q;
      logic [5:0]      entry_tag_q;
      logic [3:0][1:0] entry_leader_q;

      assign first_write[ge] = write_valid && write_first && alloc[ge];
      assign piece_write[ge] = write_valid && !write_first && piece_entry_q[ge];

      ptw_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (first_write[ge] || piece_write[ge]),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      always_ff @(posedge header_clk) begin
        entry_split_q <= !write_last;
        entry_tag_q <= write_tag;
        entry_leader_q <= write_leader;
      end

      assign split_q[ge] = entry_split_q;
      assign tag_q[ge] = entry_tag_q;
      assign leader_q[ge] = entry_leader_q;

      for (gq = 0; gq < 4; gq++) begin : g_probe
        logic        probe_clk;
        logic        own_write;
        logic        fill_hit;
        logic        retry_hit;
        logic [1:0]  probe_state_q;
        logic [33:0] probe_data_q;

        assign own_write = (first_write[ge] || piece_write[ge]) && write_mask[gq];
        // A waiting probe holds its miss-table entry in its low data bits, and the fill's one-hot
        // entry match is picked by that index (the miss table holds no key twice).
        assign fill_hit = valid_q[ge] && probe_state_q == WAIT && fill_entry[probe_data_q[3:0]];
        assign retry_hit = retry_valid_q && !fill_take && retry_entry_q == INDEX_WIDTH'(ge) && retry_probes_q[gq];

        ptw_clock_gate u_probe_gate (
          .clk         (clk),
          .enable      (own_write || fill_hit || retry_hit),
          .test_enable (scan_en),
          .gated_clk   (probe_clk)
        );

        always_ff @(posedge probe_clk) begin
          if (own_write) begin
            probe_state_q <= write_state[gq];
            probe_data_q <= write_data[gq];
          end else begin
            probe_state_q <= update_state;
            probe_data_q <= update_data;
          end
        end

        assign state_q[ge][gq] = probe_state_q;
        assign data_q[ge][gq] = probe_data_q;
      end
    end
  endgenerate

endmodule
