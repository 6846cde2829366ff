module ptw_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [3:0]   issue_id,
  input  logic [35:0]  issue_addr,
  output logic         accept_valid,
  output logic [3:0]   accept_id,

  output logic         beat_valid,
  output logic [3:0]   beat_id,
  output logic [73:0]  beat_data,
  output logic [1:0]   beat_resp,
  output logic         beat_last,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [2:0]   axi_arprot,

  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // single-beat 16-byte reads, data and unprivileged
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'b100;
  assign axi_arburst = 2'b01;
  assign axi_arprot = 3'b001;

  // address queue behind the port register
  // The walker holds one credit for each of the five places (port register
  // and four queue entries), so an issued read is never refused here. Every
  // issued read is written into the queue, and the port takes it from there
  // in the same cycle when the queue was empty, so arready reaches only the
  // read pointer and the port register.
  logic             port_valid_q;
  logic [3:0]       port_id_q;
  logic [35:0]      port_addr_q;
  logic [3:0][39:0] queue_entry_q;
  logic [2:0]       queue_write_q;
  logic [2:0]       queue_read_q;
  logic             port_free;
  logic             queue_empty;
  logic             queue_pop;
  logic [39:0]      queue_head;

  assign port_free = !port_valid_q || axi_arready;
  assign queue_empty = queue_write_q == queue_read_q;
  assign queue_pop = port_free && (!queue_empty || issue_valid);
  assign queue_head = queue_entry_q[queue_read_q[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_id_q <= '0;
      port_addr_q <= '0;
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      if (port_free) begin
        port_valid_q <= !queue_empty || issue_valid;
        port_id_q <= queue_empty ? issue_id : queue_head[39:36];
        port_addr_q <= queue_empty ? issue_addr : queue_head[35:0];
      end
      if (issue_valid) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic gated_clk;
    logic [39:0] entry_q;

    ptw_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_valid && queue_write_q[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= {issue_id, issue_addr};
    end

    assign queue_entry_q[entry] = entry_q;
  end

  assign axi_arvalid = port_valid_q;
  assign axi_arid = port_id_q;
  assign axi_araddr = {port_addr_q, 4'd0};

  // accepted reads, which also return the walker's credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= port_valid_q && axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    accept_id <= port_id_q;
  end

  // read data: port register, then a second register toward the walker
  // Only entry bits [47:12] and the valid bit of each half are kept.
  logic         rready_q;
  logic         port_rvalid_q;
  logic [3:0]   port_rid_q;
  logic [73:0]  port_rdata_q;
  logic [1:0]   port_rresp_q;
  logic         port_rlast_q;

  // rready also takes the reset one stage ahead, so it is low in every cycle that ends at an edge
  // with this logic in reset, and no beat is taken and lost
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_early_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rvalid_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      port_rvalid_q <= axi_rvalid && rready_q;
      beat_valid <= port_rvalid_q;
    end
  end

  always_ff @(posedge clk) begin
    port_rid_q <= axi_rid;
    port_rdata_q <= {axi_rdata[111:76], axi_rdata[64], axi_rdata[47:12], axi_rdata[0]};
    port_rresp_q <= axi_rresp;
    port_rlast_q <= axi_rlast;
    beat_id <= port_rid_q;
    beat_data <= port_rdata_q;
    beat_resp <= port_rresp_q;
    beat_last <= port_rlast_q;
  end

  assign axi_rready = rready_q;

  // Checks start once a reset has been seen, since a random start state
  // breaks them before the first reset reaches this block.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(issue_valid && queue_write_q - queue_read_q == 3'd4 && !queue_pop))
        else $error("read address queue overflow");
    end
  end

endmodule
