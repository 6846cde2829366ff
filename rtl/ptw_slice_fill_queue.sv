module ptw_slice_fill_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             fill_valid,
  input  logic [1:0]       fill_ctx,
  input  logic [31:0]      fill_vpn,
  input  logic [1:0]       fill_status,
  input  logic [23:0]      fill_ppn,
  input  logic [7:0]       fill_attr,
  input  logic             fill_install,

  output logic             arrival_valid,
  output logic [33:0]      arrival_key,
  output logic [33:0]      arrival_result,
  input  logic             arrival_take,
  input  logic             arrival_install_ok,

  input  logic [3:0][33:0] lane_key,
  input  logic [3:0]       lane_held,
  output logic [3:0]       lane_queued,
  output logic [3:0]       lane_found,
  output logic [3:0][33:0] lane_result,
  input  logic [33:0]      retry_key,
  output logic             retry_found,
  output logic [33:0]      retry_result,

  output logic             install_valid,
  output logic [33:0]      install_key,
  output logic [31:0]      install_data,
  output logic             install_way,
  input  logic             install_done,

  input  logic             sweep_write,
  input  logic [6:0]       sweep_row,

  input  logic             invalidate,
  output logic [3:0]       count,
  output logic             empty
);

  localparam int ENTRIES = 8;
  localparam logic [1:0] STATUS_OK = 2'd0;

  // fill input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_key <= '0;
      arrival_result <= '0;
    end else begin
      arrival_valid <= fill_valid;
      arrival_key <= {fill_ctx, fill_vpn};
      arrival_result <= {fill_status, fill_status == STATUS_OK ? {fill_ppn, fill_attr} : 32'd0};
    end
  end

  logic arrival_install_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_install_q <= 1'b0;
    end else begin
      arrival_install_q <= fill_valid && fill_install && fill_status == STATUS_OK;
    end
  end

  // queue of installs
  // Entries hold only OK results, so the stored data is the PPN and attributes.
  logic [ENTRIES-1:0]        valid_q;
  logic [ENTRIES-1:0][33:0]  key_q;
  logic [ENTRIES-1:0][31:0]  data_q;
  logic [2:0]                head_q;
  logic [2:0]                tail_q;
  logic                      push;
  logic                      pop;
  logic                      stage_load;

  assign push = arrival_take && arrival_install_ok && arrival_install_q && !valid_q[tail_q] && !invalidate;
  assign pop = stage_load;

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
    end else begin
      if (push) begin
        valid_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 3'd1;
      end
      if (pop) begin
        valid_q[head_q] <= 1'b0;
        head_q <= head_q + 3'd1;
      end
    end
  end

  genvar ge;
  generate
    for (ge = 0; ge < ENTRIES; ge++) begin : g_entry
      logic entry_clk;
      logic entry_write;

      assign entry_write = push && tail_q == 3'(ge);

      ptw_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [33:0] entry_key_q;
      logic [31:0] entry_data_q;

      always_ff @(posedge entry_clk) begin
        entry_key_q <= arrival_key;
        entry_data_q <= arrival_result[31:0];
      end

      assign key_q[ge] = entry_key_q;
      assign data_q[ge] = entry_data_q;
    end
  endgenerate

  // install stage
  // The queue head moves into a register one cycle before its write, and picks its way then, so
  // the READ stage drives the macro pins straight from flip-flops. The stage counts as part of the
  // queue for the bypass compares.
  logic [33:0]  head_key;
  logic [511:0] victim_q;
  logic         head_way;

  assign head_key = key_q[head_q];
  assign head_way = victim_q[{head_key[1:0], head_key[8:2]}];
  assign stage_load = valid_q[head_q] && (!install_valid || install_done) && !invalidate;

  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      install_valid <= 1'b0;
    end else if (stage_load || install_done) begin
      install_valid <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      install_key <= head_key;
      install_data <= data_q[head_q];
      install_way <= head_way;
    end
  end

  // victim way per set
  // The sweep clears every set before the first install, so these bits need no reset. A staged
  // install inverts its set's bit directly, which keeps the way multiplexer off the 512 inputs.
  logic [511:0] victim_invert;
  logic [511:0] victim_clear;

  assign victim_invert = stage_load ? 512'd1 << {head_key[1:0], head_key[8:2]} : 512'd0;

  always_comb begin
    victim_clear = '0;
    for (int b = 0; b < 4; b++) begin
      victim_clear[{2'(b), sweep_row}] = sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    victim_q <= (victim_q ^ victim_invert) & ~victim_clear;
  end

  always_comb begin
    count = 4'(install_valid);
    for (int e = 0; e < ENTRIES; e++) begin
      count = count + 4'(valid_q[e]);
    end
  end

  assign empty = ~|valid_q && !install_valid;

  // install just written
  logic        written_valid_q;
  logic [33:0] written_key_q;
  logic [31:0] written_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid_q <= 1'b0;
    end else begin
      written_valid_q <= install_done;
    end
  end

  always_ff @(posedge clk) begin
    if (install_done) begin
      written_key_q <= install_key;
      written_data_q <= install_data;
    end
  end

  // bypass compares
  // A lookup that missed may have read its bank before one of these fills was written: the fill
  // taken this cycle, a queued or staged install, or the install written in the cycle before.
  // A lane takes the arriving fill when an entry holds its page, which is when the fill is taken.
  // A page that nothing answers gets its key as the result.
  logic [3:0][33:0] queued_result;
  logic [3:0]       arrival_hit;
  logic             retry_queued;
  logic [33:0]      retry_queued_result;
  logic             retry_arrival;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      {lane_queued[p], queued_result[p]} = queued(lane_key[p]);
      arrival_hit[p] = arrival_valid && lane_held[p] && arrival_key == lane_key[p];
      lane_found[p] = arrival_hit[p] || lane_queued[p];
      lane_result[p] = arrival_hit[p] ? arrival_result | queued_result[p]
                                      : lane_queued[p] ? queued_result[p] : lane_key[p];
    end
    {retry_queued, retry_queued_result} = queued(retry_key);
    retry_arrival = arrival_valid && arrival_take && arrival_key == retry_key;
    retry_found = retry_arrival || retry_queued;
    retry_result = retry_arrival ? arrival_result | retry_queued_result
                                 : retry_queued ? retry_queued_result : retry_key;
  end

  function automatic logic [34:0] queued(input logic [33:0] key);
    logic        found;
    logic [33:0] result;
    found = 1'b0;
    result = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid_q[e] && key_q[e] == key) begin
        found = 1'b1;
        result = result | {STATUS_OK, data_q[e]};
      end
    end
    if (install_valid && install_key == key) begin
      found = 1'b1;
      result = result | {STATUS_OK, install_data};
    end
    if (written_valid_q && written_key_q == key) begin
      found = 1'b1;
      result = result | {STATUS_OK, written_data_q};
    end
    return {found, result};
  endfunction

endmodule
