module ptw_walk_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             pass,

  input  logic [7:0]       head_valid,
  input  logic [7:0][33:0] head_key,
  output logic [7:0]       pop,

  output logic             request_valid,
  output logic [33:0]      request_key,
  output logic             request_repeat
);

  // round robin: queues above the last grant first, then from queue 0
  logic [7:0] above_q;
  logic [7:0] above_last;
  logic [7:0] candidates;
  logic [7:0] grant;
  logic [7:0] grant_above;

  assign above_last = head_valid & above_q;
  assign candidates = above_last != '0 ? above_last : head_valid;

  always_comb begin
    for (int queue = 0; queue < 8; queue++) begin
      grant[queue] = candidates[queue] && (candidates & ((8'd1 << queue) - 8'd1)) == 8'd0;
      grant_above[queue] = (grant & ((8'd1 << queue) - 8'd1)) != 8'd0;
    end
  end

  assign pop = enable ? grant : '0;
  assign request_valid = |pop;

  always_comb begin
    request_key = '0;
    for (int queue = 0; queue < 8; queue++) begin
      request_key = request_key | (grant[queue] ? head_key[queue] : '0);
    end
  end

  // the same queue chosen as in the last cycle
  logic [7:0] grant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  assign request_repeat = grant != '0 && grant == grant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (request_valid || (pass && head_valid != '0)) begin
      above_q <= grant_above;
    end
  end

endmodule
