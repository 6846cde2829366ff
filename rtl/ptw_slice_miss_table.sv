module ptw_slice_miss_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       lane_lookup,
  input  logic [3:0][33:0] lane_key,
  input  logic [3:0][1:0]  lane_leader,
  input  logic [3:0]       lane_queued,
  output logic [3:0]       lane_held,
  output logic [3:0]       lane_wait,
  output logic [3:0][3:0]  lane_index,

  input  logic             retry_lookup,
  input  logic [33:0]      retry_key,
  input  logic             retry_found,
  output logic             retry_wait,
  output logic [3:0]       retry_index,

  input  logic             fill_valid,
  input  logic [33:0]      fill_key,
  output logic             fill_take,
  output logic [15:0]      fill_entry,
  output logic             fill_install_ok,

  input  logic             invalidate,
  output logic             empty,

  output logic             miss_valid,
  output logic [1:0]       miss_ctx,
  output logic [31:0]      miss_vpn,
  input  logic             miss_credit
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0]        valid_q;
  logic [ENTRIES-1:0]        sent_q;
  logic [ENTRIES-1:0]        no_install_q;
  logic [ENTRIES-1:0][33:0]  key_q;

  // key compares
  logic [3:0][ENTRIES-1:0]   lane_match;
  logic [ENTRIES-1:0]        retry_match;
  logic [ENTRIES-1:0]        fill_match;
  logic [3:0]                lane_hit;
  logic                      retry_hit;

  genvar ge;
  genvar gp;
  generate
    for (ge = 0; ge < ENTRIES; ge++) begin : g_compare
      for (gp = 0; gp < 4; gp++) begin : g_lane
        assign lane_match[gp][ge] = valid_q[ge] && key_q[ge] == lane_key[gp];
      end
      assign retry_match[ge] = valid_q[ge] && key_q[ge] == retry_key;
      assign fill_match[ge] = fill_valid && valid_q[ge] && key_q[ge] == fill_key;
    end
    for (gp = 0; gp < 4; gp++) begin : g_lane_hit
      assign lane_hit[gp] = |lane_match[gp];
    end
  endgenerate

  assign lane_held = lane_hit;

  assign retry_hit = |retry_match;
  assign fill_take = |fill_match;
  assign fill_install_ok = |(fill_match & ~no_install_q);

  // free entry ranks
  // Ranks are counted per group of four and then across groups, saturating at five, so the
  // count stays a few gates deep beside the key compare.
  logic [ENTRIES-1:0]        free;
  logic [2:0][2:0]           group_free;
  logic [3:0][2:0]           group_base;
  logic [ENTRIES-1:0][2:0]   rank;
  logic [4:0][ENTRIES-1:0]   rank_is;

  assign free = ~valid_q;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_free[g] = 3'(free[4*g]) + 3'(free[4*g+1]) + 3'(free[4*g+2]) + 3'(free[4*g+3]);
    end
    group_base[0] = 3'd0;
    group_base[1] = group_free[0];
    group_base[2] = saturate_rank(4'(group_free[0]) + 4'(group_free[1]));
    group_base[3] = saturate_rank(4'(group_free[0]) + 4'(group_free[1]) + 4'(group_free[2]));
    for (int g = 0; g < 4; g++) begin
      rank[4*g] = group_base[g];
      rank[4*g+1] = saturate_rank(4'(group_base[g]) + 4'(free[4*g]));
      rank[4*g+2] = saturate_rank(4'(group_base[g]) + 4'(free[4*g]) + 4'(free[4*g+1]));
      rank[4*g+3] = saturate_rank(4'(group_base[g]) + 4'(free[4*g]) + 4'(free[4*g+1]) + 4'(free[4*g+2]));
    end
  end

  generate
    for (ge = 0; ge < ENTRIES; ge++) begin : g_rank
      for (genvar k = 0; k < 5; k++) begin : g_slot
        assign rank_is[k][ge] = free[ge] && rank[ge] == 3'(k);
      end
    end
  endgenerate

  function automatic logic [2:0] saturate_rank(input logic [3:0] count);
    return count > 4'd5 ? 3'd5 : count[2:0];
  endfunction

  // lane allocation in lane order
  logic [3:0]                lane_request;
  logic [3:0][2:0]           lane_slot;
  logic [3:0][ENTRIES-1:0]   lane_alloc;

  // A page found in the fill queue, the install stage or the last install does not allocate. The
  // fill taken in this cycle needs no term here, because it answers only pages that an entry holds.
  assign lane_request = lane_lookup & ~lane_queued & ~lane_hit;

  always_comb begin
    lane_slot[0] = 3'd0;
    lane_slot[1] = 3'(lane_request[0]);
    lane_slot[2] = 3'(lane_request[0]) + 3'(lane_request[1]);
    lane_slot[3] = 3'(lane_request[0]) + 3'(lane_request[1]) + 3'(lane_request[2]);
    for (int p = 0; p < 4; p++) begin
      lane_alloc[p] = lane_request[p] ? rank_is[lane_slot[p]] : '0;
    end
  end

  // retry lane, after the quad's lanes
  logic [3:0]                retry_same_lane;
  logic                      retry_merge;
  logic [2:0]                retry_merge_slot;
  logic                      retry_request;
  logic [2:0]                retry_slot;
  logic [ENTRIES-1:0]        retry_alloc;

  always_comb begin
    retry_merge_slot = '0;
    for (int p = 0; p < 4; p++) begin
      retry_same_lane[p] = lane_request[p] && lane_key[p] == retry_key;
      if (retry_same_lane[p]) begin
        retry_merge_slot = retry_merge_slot | lane_slot[p];
      end
    end
  end

  assign retry_merge = |retry_same_lane;
  assign retry_request = retry_lookup && !retry_found && !retry_hit && !retry_merge;
  assign retry_slot = 3'(lane_request[0]) + 3'(lane_request[1]) + 3'(lane_request[2]) + 3'(lane_request[3]);
  assign retry_alloc = retry_request ? rank_is[retry_slot] : '0;

  function automatic logic [3:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | 4'(e);
      end
    end
    return index;
  endfunction

  // free entries by rank
  logic [4:0]                free_more;
  logic [4:0][3:0]           free_index;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      free_more[k] = |rank_is[k];
      free_index[k] = encode(rank_is[k]);
    end
  end

  // outcome of each lane's page
  // Every lane, duplicates included, takes its page's entry by the slot of its leader, which counts
  // the requests of the lanes below. The entry of each slot comes from the valid bits alone.
  logic [3:0][1:0]           page_slot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      page_slot[p] = '0;
      for (int q = 0; q < 3; q++) begin
        if (2'(q) < lane_leader[p]) begin
          page_slot[p] = page_slot[p] + 2'(lane_request[q]);
        end
      end
      lane_wait[p] = lane_lookup[lane_leader[p]] && (lane_hit[p] || free_more[3'(page_slot[p])]);
      lane_index[p] = lane_hit[p] ? encode(lane_match[p]) : free_index[3'(page_slot[p])];
    end
  end

  // A parked probe that merges with a lane takes that lane's slot, and any other takes the slot after
  // the lanes.
  logic [2:0]                retry_page_slot;

  assign retry_page_slot = retry_merge ? retry_merge_slot : retry_slot;
  assign retry_wait = retry_lookup && !retry_found && (retry_hit || free_more[retry_page_slot]);
  assign retry_index = retry_hit ? encode(retry_match) : free_index[retry_page_slot];
  // The replay probes pick their own entry's bit of the match, so the fill reaches their clock gates
  // without an index encode and compare.
  assign fill_entry = fill_match;

  // entry writes
  logic [ENTRIES-1:0]        alloc_any;
  logic [ENTRIES-1:0][33:0]  alloc_key;
  logic [ENTRIES-1:0]        send_select;

  generate
    for (ge = 0; ge < ENTRIES; ge++) begin : g_alloc
      assign alloc_any[ge] = retry_alloc[ge] || lane_alloc[0][ge] || lane_alloc[1][ge] || lane_alloc[2][ge]
                             || lane_alloc[3][ge];
      assign alloc_key[ge] = (retry_alloc[ge] ? retry_key : '0) | (lane_alloc[0][ge] ? lane_key[0] : '0)
                             | (lane_alloc[1][ge] ? lane_key[1] : '0) | (lane_alloc[2][ge] ? lane_key[2] : '0)
                             | (lane_alloc[3][ge] ? lane_key[3] : '0);
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      sent_q <= '0;
    end else begin
      valid_q <= (valid_q & ~fill_match) | alloc_any;
      // The top has already marked every walk in flight stale and will broadcast no fill for it, so
      // every entry held at an invalidate sends its request again and takes a fresh walk.
      if (invalidate) begin
        sent_q <= '0;
      end else begin
        sent_q <= (sent_q | send_select) & ~alloc_any;
      end
    end
  end

  generate
    for (ge = 0; ge < ENTRIES; ge++) begin : g_entry
      logic key_clk;

      // Every free entry is clocked in a cycle that may allocate, so the gate enable stays clear
      // of the compare and the allocation order. An entry that is not taken loads zero.
      ptw_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (free[ge] && (|lane_lookup || retry_lookup)),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      logic [33:0] entry_key_q;
      logic        entry_no_install_q;

      always_ff @(posedge key_clk) begin
        entry_key_q <= alloc_key[ge];
        entry_no_install_q <= retry_alloc[ge];
      end

      assign key_q[ge] = entry_key_q;
      assign no_install_q[ge] = entry_no_install_q;
    end
  endgenerate

  assign empty = ~|valid_q;

  // Checks start once a reset has been seen, since a random start state
  // breaks them before the first reset reaches this block.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // no two valid entries hold one key, so a fill matches at most one entry
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int other = entry + 1; other < ENTRIES; other++) begin
          assert (!(valid_q[entry] && valid_q[other] && key_q[entry] == key_q[other]))
            else $error("miss table holds a key twice");
        end
      end
    end
  end

  // miss link, round robin over unsent entries
  // The first two unsent entries in round-robin order are picked without the fill compare, and the
  // second is sent when the fill of this cycle answers the first. No two valid entries hold one
  // key, so the fill answers at most one of them.
  logic [ENTRIES-1:0]        send_waiting;
  logic [ENTRIES-1:0]        send_first;
  logic [ENTRIES-1:0]        send_second;
  logic                      send_first_answered;
  logic [3:0]                send_pointer_q;
  logic [2:0]                credit_q;
  logic                      credit_return_q;
  logic                      send;

  assign send_waiting = (credit_q != 3'd0) ? valid_q & ~sent_q : '0;
  assign send_first = round_robin(send_waiting, send_pointer_q);
  assign send_second = round_robin(send_waiting & ~send_first, send_pointer_q);
  assign send_first_answered = |(send_first & fill_match);
  assign send_select = send_first_answered ? send_second : send_first;
  assign send = |send_select;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] request);
    return request & ~(request - ENTRIES'(1));
  endfunction

  function automatic logic [ENTRIES-1:0] round_robin(input logic [ENTRIES-1:0] request, input logic [3:0] pointer);
    logic [ENTRIES-1:0] upper;
    for (int e = 0; e < ENTRIES; e++) begin
      upper[e] = request[e] && 4'(e) >= pointer;
    end
    return |upper ? lowest(upper) : lowest(request);
  endfunction

  logic [33:0] send_first_key;
  logic [33:0] send_second_key;
  logic [33:0] send_key;

  always_comb begin
    send_first_key = '0;
    send_second_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      send_first_key = send_first_key | (send_first[e] ? key_q[e] : '0);
      send_second_key = send_second_key | (send_second[e] ? key_q[e] : '0);
    end
  end

  // Both candidates' keys are registered and chosen after the flops, so that the fill compare
  // drives one select rather than the whole key mux.
  logic [33:0] send_first_key_q;
  logic [33:0] send_second_key_q;
  logic        send_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credit_q <= 3'd4;
      send_pointer_q <= '0;
      miss_valid <= 1'b0;
      send_first_key_q <= '0;
      send_second_key_q <= '0;
      send_second_q <= 1'b0;
    end else begin
      credit_return_q <= miss_credit;
      credit_q <= credit_q - 3'(send) + 3'(credit_return_q);
      miss_valid <= send;
      send_first_key_q <= send_first_key;
      send_second_key_q <= send_second_key;
      send_second_q <= send_first_answered;
      if (send) begin
        send_pointer_q <= encode(send_select) + 4'd1;
      end
    end
  end

  assign send_key = send_second_q ? send_second_key_q : send_first_key_q;
  assign miss_ctx = send_key[33:32];
  assign miss_vpn = send_key[31:0];

endmodule
