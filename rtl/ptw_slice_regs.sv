module ptw_slice_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        slice_enable,
  output logic        cmd_invalidate,
  output logic        cmd_bist_start,
  output logic        cmd_bist_abort,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_aborted,
  input  logic [7:0]  bist_fail,
  input  logic [6:0]  bist_fail_row,
  input  logic [2:0]  bist_fail_macro
);

  localparam logic [3:0] REG_CONTROL = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_BIST_CONTROL = 4'h2;
  localparam logic [3:0] REG_BIST_RESULT = 4'h3;
  localparam logic [3:0] REG_BROADCAST_FIRST = 4'h4;
  localparam logic [3:0] REG_BROADCAST_LAST = 4'h8;

  localparam logic [1:0] CMD_NONE = 2'd0;
  localparam logic [1:0] CMD_INVALIDATE = 2'd1;
  localparam logic [1:0] CMD_BIST_START = 2'd2;
  localparam logic [1:0] CMD_BIST_ABORT = 2'd3;

  // ring node
  logic        access_valid;
  logic        access_write;
  logic        access_broadcast;
  logic [3:0]  access_reg;
  logic        access_accept;
  logic [31:0] access_data;
  logic        write_valid;
  logic [3:0]  write_reg;
  logic        write_broadcast;
  // only the low bits of a written word are defined here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ptw_ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .in_valid         (ring_in_valid),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_data         (ring_out_data),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_broadcast (access_broadcast),
    .access_reg       (access_reg),
    .access_accept    (access_accept),
    .access_data      (access_data),
    .write_valid      (write_valid),
    .write_reg        (write_reg),
    .write_broadcast  (write_broadcast),
    .write_data       (write_data)
  );

  // clk domain in reset or waiting for its configuration, as the ring side sees it
  logic need_q;
  logic clk_waiting;

  ptw_sync u_need_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (need_q),
    .q     (clk_waiting)
  );

  // clk domain's reset as the ring side sees it
  logic clk_rst_n_seen;

  ptw_sync u_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_rst_n_seen)
  );

  // access decode
  logic [4:0]  gap_q;
  logic        command;
  logic        status_write;
  logic        enable_q;
  logic [1:0]  status_q;
  logic [21:0] result_q;

  always_comb begin
    command = 1'b0;
    status_write = 1'b0;
    if (access_broadcast) begin
      command = access_reg >= REG_BROADCAST_FIRST && access_reg <= REG_BROADCAST_LAST;
    end else if (access_write) begin
      command = access_reg == REG_CONTROL || access_reg == REG_BIST_CONTROL;
      status_write = access_reg == REG_STATUS;
    end
  end

  assign access_accept = !access_write || status_write || (command && gap_q == 5'd0 && !clk_waiting);

  always_comb begin
    case (access_reg)
      REG_CONTROL: access_data = {31'd0, enable_q};
      REG_STATUS: access_data = {30'd0, status_q};
      REG_BIST_RESULT: access_data = {10'd0, result_q};
      default: access_data = '0;
    endcase
  end

  // command spacing and status
  logic [1:0] status_next;

  always_comb begin
    status_next = status_q;
    if (write_valid && !write_broadcast && write_reg == REG_STATUS) begin
      status_next = status_q & ~write_data[1:0];
    end
    if (clk_waiting) begin
      status_next[0] = 1'b1;
    end
    if (access_valid && command && gap_q != 5'd0) begin
      status_next[1] = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      gap_q <= '0;
      status_q <= '0;
    end else begin
      if (access_valid && command && access_accept) begin
        gap_q <= 5'd15;
      end else if (gap_q != 5'd0) begin
        gap_q <= gap_q - 5'd1;
      end
      status_q <= status_next;
    end
  end

  // configuration, sent again after either reset
  logic       config_toggle_q;
  logic       reloaded_q;
  logic [2:0] reload_timer_q;
  logic       config_write;
  logic       config_flip;

  assign config_write = write_valid && !write_broadcast && write_reg == REG_CONTROL;
  assign config_flip = !reloaded_q || config_write || (clk_waiting && reload_timer_q == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable_q <= 1'b0;
      reloaded_q <= 1'b0;
      reload_timer_q <= '0;
    end else begin
      if (config_write) begin
        enable_q <= write_data[0];
      end
      reloaded_q <= 1'b1;
      if (config_flip) begin
        reload_timer_q <= 3'd7;
      end else if (reload_timer_q != 3'd0) begin
        reload_timer_q <= reload_timer_q - 3'd1;
      end
    end
  end

  // The toggles keep their value through ring_rst_n, because the clk side's edge detectors have no
  // reset: a toggle that fell with ring_rst_n would load the reset configuration before the reset
  // ends. The clk domain's reset clears them while the clk side is held in reset itself.
  always_ff @(posedge ring_clk) begin
    if (!clk_rst_n_seen) begin
      config_toggle_q <= 1'b0;
    end else if (ring_rst_n && config_flip) begin
      config_toggle_q <= !config_toggle_q;
    end
  end

  // commands, held for 8 cycles behind their toggle
  logic [1:0] command_code_q;
  logic       command_toggle_q;
  logic [2:0] command_hold_q;
  logic [1:0] command_code;

  always_comb begin
    command_code = CMD_NONE;
    if (write_valid && write_broadcast) begin
      command_code = CMD_INVALIDATE;
    end else if (write_valid && write_reg == REG_BIST_CONTROL && write_data[1]) begin
      command_code = CMD_BIST_ABORT;
    end else if (write_valid && write_reg == REG_BIST_CONTROL && write_data[0]) begin
      command_code = CMD_BIST_START;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !clk_rst_n_seen) begin
      command_code_q <= CMD_NONE;
      command_hold_q <= '0;
    end else if (command_code != CMD_NONE) begin
      command_code_q <= command_code;
      command_hold_q <= 3'd7;
    end else if (command_hold_q != 3'd0) begin
      command_hold_q <= command_hold_q - 3'd1;
    end else begin
      command_code_q <= CMD_NONE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!clk_rst_n_seen) begin
      command_toggle_q <= 1'b0;
    end else if (ring_rst_n && command_code != CMD_NONE) begin
      command_toggle_q <= !command_toggle_q;
    end
  end

  // bist results, resent after every acknowledge
  logic        result_toggle_q;
  logic [21:0] result_held_q;
  logic        result_request;
  logic        result_ack_q;
  logic        result_ack;

  ptw_sync u_result_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (result_toggle_q),
    .q     (result_request)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      result_ack_q <= 1'b0;
      result_q <= '0;
    end else if (result_request != result_ack_q) begin
      result_ack_q <= result_request;
      result_q <= result_held_q;
    end
  end

  ptw_sync u_result_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (result_ack_q),
    .q     (result_ack)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_toggle_q <= 1'b0;
      result_held_q <= '0;
    end else if (result_toggle_q == result_ack) begin
      result_toggle_q <= !result_toggle_q;
      result_held_q <= {bist_fail_macro, bist_fail_row, bist_fail, bist_aborted, bist_pass, bist_done, bist_busy};
    end
  end

  // clk side: configuration capture
  logic config_toggle;
  logic config_seen_q;
  logic config_edge;

  ptw_sync u_config_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_toggle_q),
    .q     (config_toggle)
  );

  // the edge detector follows the toggle through reset, so no edge is seen as reset ends
  always_ff @(posedge clk) begin
    config_seen_q <= config_toggle;
  end

  assign config_edge = config_toggle != config_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_q <= 1'b1;
      slice_enable <= 1'b0;
    end else if (config_edge) begin
      need_q <= 1'b0;
      slice_enable <= enable_q;
    end
  end

  // clk side: command capture
  logic       command_toggle;
  logic       command_seen_q;
  logic       command_fire_q;
  logic [1:0] command_q;

  ptw_sync u_command_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (command_toggle_q),
    .q     (command_toggle)
  );

  always_ff @(posedge clk) begin
    command_seen_q <= command_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_fire_q <= 1'b0;
      command_q <= CMD_NONE;
      cmd_invalidate <= 1'b0;
      cmd_bist_start <= 1'b0;
      cmd_bist_abort <= 1'b0;
    end else begin
      command_fire_q <= command_toggle != command_seen_q;
      if (command_toggle != command_seen_q) begin
        command_q <= command_code_q;
      end
      cmd_invalidate <= command_fire_q && command_q == CMD_INVALIDATE;
      cmd_bist_start <= command_fire_q && command_q == CMD_BIST_START;
      cmd_bist_abort <= command_fire_q && command_q == CMD_BIST_ABORT;
    end
  end

endmodule
