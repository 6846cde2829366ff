module ptw_miss_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        link_miss_valid,
  input  logic [33:0] link_miss_key,
  output logic        link_credit,

  output logic        head_valid,
  output logic [33:0] head_key,
  input  logic        pop
);

  // credit return toward the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= pop;
    end
  end

  // four entries, one for each credit
  logic [3:0][33:0] entry_key_q;
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [2:0]       count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (link_miss_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + {2'b00, link_miss_valid} - {2'b00, pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic gated_clk;
    logic [33:0] key_q;

    ptw_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_miss_valid && write_pointer_q == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key_q <= link_miss_key;
    end

    assign entry_key_q[entry] = key_q;
  end

  assign head_valid = count_q != 3'd0;
  assign head_key = entry_key_q[read_pointer_q];

  // Checks start once a reset has been seen, since a random start state
  // breaks them before the first reset reaches this block.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // a slice that sends without a credit would overwrite the head
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(link_miss_valid && count_q == 3'd4 && !pop))
        else $error("miss queue overflow");
    end
  end

endmodule
