module ptw_top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        walker_enable,
  output logic [27:0] table_base0,
  output logic [27:0] table_base1,
  output logic [27:0] table_base2,
  output logic [27:0] table_base3,
  output logic        cmd_invalidate,
  input  logic        axi_unexpected
);

  localparam logic [3:0] REG_CONTROL = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_TABLE_BASE0 = 4'h4;
  localparam logic [3:0] REG_TABLE_BASE3 = 4'h7;
  localparam logic [3:0] REG_INVALIDATE = 4'h8;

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
  logic [2:0]  status_q;
  logic [27:0] base_q [4];

  always_comb begin
    command = 1'b0;
    status_write = 1'b0;
    if (access_broadcast) begin
      command = access_reg >= REG_TABLE_BASE0 && access_reg <= REG_INVALIDATE;
    end else if (access_write) begin
      command = access_reg == REG_CONTROL;
      status_write = access_reg == REG_STATUS;
    end
  end

  assign access_accept = !access_write || status_write || (command && gap_q == 5'd0 && !clk_waiting);

  always_comb begin
    access_data = '0;
    if (access_reg == REG_CONTROL) begin
      access_data = {31'd0, enable_q};
    end else if (access_reg == REG_STATUS) begin
      access_data = {29'd0, status_q};
    end else if (access_reg >= REG_TABLE_BASE0 && access_reg <= REG_TABLE_BASE3) begin
      access_data = {4'd0, base_q[access_reg[1:0]]};
    end
  end

  // unexpected r beats, raised by a four-phase handshake from clk
  logic unexpected_request_q;
  logic unexpected_request;
  logic unexpected_ack_q;
  logic unexpected_ack;
  logic unexpected_pending_q;

  ptw_sync u_unexpected_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (unexpected_request_q),
    .q     (unexpected_request)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      unexpected_ack_q <= 1'b0;
    end else begin
      unexpected_ack_q <= unexpected_request;
    end
  end

  ptw_sync u_unexpected_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (unexpected_ack_q),
    .q     (unexpected_ack)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_request_q <= 1'b0;
      unexpected_pending_q <= 1'b0;
    end else if (!unexpected_request_q && !unexpected_ack && (unexpected_pending_q || axi_unexpected)) begin
      unexpected_request_q <= 1'b1;
      unexpected_pending_q <= 1'b0;
    end else begin
      if (unexpected_request_q && unexpected_ack) begin
        unexpected_request_q <= 1'b0;
      end
      if (axi_unexpected) begin
        unexpected_pending_q <= 1'b1;
      end
    end
  end

  // command spacing and status
  logic [2:0] status_next;

  always_comb begin
    status_next = status_q;
    if (write_valid && !write_broadcast && write_reg == REG_STATUS) begin
      status_next = status_q & ~write_data[2:0];
    end
    if (clk_waiting) begin
      status_next[0] = 1'b1;
    end
    if (access_valid && command && gap_q != 5'd0) begin
      status_next[1] = 1'b1;
    end
    if (unexpected_request && !unexpected_ack_q) begin
      status_next[2] = 1'b1;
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
  logic       control_write;
  logic       base_write;
  logic       config_flip;

  assign control_write = write_valid && !write_broadcast && write_reg == REG_CONTROL;
  assign base_write = write_valid && write_broadcast && write_reg >= REG_TABLE_BASE0 && write_reg <= REG_TABLE_BASE3;
  assign config_flip = !reloaded_q || control_write || base_write || (clk_waiting && reload_timer_q == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable_q <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        base_q[k] <= '0;
      end
      reloaded_q <= 1'b0;
      reload_timer_q <= '0;
    end else begin
      if (control_write) begin
        enable_q <= write_data[0];
      end
      if (base_write) begin
        base_q[write_reg[1:0]] <= write_data[27:0];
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

  // invalidate
  // A base write issues its invalidate as soon as the write ends, as the slice nodes do, so the top
  // acts one ring_clk cycle ahead of slice 0. The clk side loads the bases again with the command,
  // so the walker holds the new base before it marks its walks stale.
  logic       invalidate_issue;
  logic       command_code_q;
  logic       command_toggle_q;
  logic [2:0] command_hold_q;

  assign invalidate_issue = (write_valid && write_broadcast && write_reg == REG_INVALIDATE) || base_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !clk_rst_n_seen) begin
      command_code_q <= 1'b0;
      command_hold_q <= '0;
    end else begin
      if (invalidate_issue) begin
        command_code_q <= 1'b1;
        command_hold_q <= 3'd7;
      end else if (command_hold_q != 3'd0) begin
        command_hold_q <= command_hold_q - 3'd1;
      end else begin
        command_code_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!clk_rst_n_seen) begin
      command_toggle_q <= 1'b0;
    end else if (ring_rst_n && invalidate_issue) begin
      command_toggle_q <= !command_toggle_q;
    end
  end

  // clk side: configuration capture
  logic config_toggle;
  logic config_seen_q;
  logic config_edge;
  logic command_edge;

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
      walker_enable <= 1'b0;
      table_base0 <= '0;
      table_base1 <= '0;
      table_base2 <= '0;
      table_base3 <= '0;
    end else if (config_edge) begin
      need_q <= 1'b0;
      walker_enable <= enable_q;
      table_base0 <= base_q[0];
      table_base1 <= base_q[1];
      table_base2 <= base_q[2];
      table_base3 <= base_q[3];
    end else if (command_edge) begin
      table_base0 <= base_q[0];
      table_base1 <= base_q[1];
      table_base2 <= base_q[2];
      table_base3 <= base_q[3];
    end
  end

  // clk side: command capture
  logic command_toggle;
  logic command_seen_q;
  logic command_fire_q;
  logic command_q;

  assign command_edge = command_toggle != command_seen_q;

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
      command_q <= 1'b0;
      cmd_invalidate <= 1'b0;
    end else begin
      command_fire_q <= command_edge;
      if (command_edge) begin
        command_q <= command_code_q;
      end
      cmd_invalidate <= command_fire_q && command_q;
    end
  end

endmodule
