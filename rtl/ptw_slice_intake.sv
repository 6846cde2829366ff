module ptw_slice_intake #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        quad_valid,
  output logic        quad_ready,
  input  logic [5:0]  quad_tag,
  input  logic [1:0]  quad_ctx,
  input  logic [31:0] quad_base,
  input  logic [3:0]  quad_width_log2,
  input  logic [3:0]  quad_height_log2,
  input  logic [3:0]  quad_tail_level,
  input  logic [15:0] quad_level,
  input  logic [47:0] quad_x,
  input  logic [47:0] quad_y,

  input  logic        hold,
  input  logic        allow,
  input  logic        bubble,
  input  logic        direct,
  input  logic        release_entry,

  output logic        skid_valid,
  output logic        in_valid,
  output logic [5:0]  in_tag,
  output logic [1:0]  in_ctx,
  output logic [31:0] in_base,
  output logic [3:0]  in_width_log2,
  output logic [3:0]  in_height_log2,
  output logic [3:0]  in_tail_level,
  output logic [15:0] in_level,
  output logic [47:0] in_x,
  output logic [47:0] in_y
);

  localparam int QUAD_WIDTH = 164;
  localparam int SLACK_WIDTH = $clog2(DEPTH + 1);

  logic                  transfer;
  logic                  ready_q;
  logic [QUAD_WIDTH-1:0] port_quad;
  logic [QUAD_WIDTH-1:0] skid_quad_q;
  logic                  skid_next;

  assign transfer = quad_valid && quad_ready;
  assign port_quad = {quad_tag, quad_ctx, quad_base, quad_width_log2, quad_height_log2, quad_tail_level,
                      quad_level, quad_x, quad_y};

  // skid entry, filled while the front end holds
  assign skid_next = hold && (skid_valid || transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold && transfer) begin
      skid_quad_q <= port_quad;
    end
  end

  // IN register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (!hold) begin
      in_valid <= skid_valid || transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && (skid_valid || transfer)) begin
      {in_tag, in_ctx, in_base, in_width_log2, in_height_log2, in_tail_level, in_level, in_x, in_y}
        <= skid_valid ? skid_quad_q : port_quad;
    end
  end

  // replay reservations
  // slack counts free replay entries less the quads between the port and RESOLVE. A quad may
  // enter only while it stays at least one after the transfer, so RESOLVE always finds an entry.
  logic [SLACK_WIDTH-1:0] slack_q;
  logic [SLACK_WIDTH-1:0] slack_plus;

  assign slack_plus = slack_q + SLACK_WIDTH'(direct) + SLACK_WIDTH'(release_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slack_q <= SLACK_WIDTH'(DEPTH);
      ready_q <= 1'b0;
    end else begin
      slack_q <= slack_plus - SLACK_WIDTH'(transfer);
      ready_q <= allow && !bubble && !hold && !skid_next
                 && (transfer ? slack_plus >= SLACK_WIDTH'(2) : slack_plus != '0);
    end
  end

  // A quad offered in the cycle that ends at the first reset edge would be taken and then lost,
  // so the reset itself lowers ready.
  assign quad_ready = ready_q && rst_n;

endmodule
