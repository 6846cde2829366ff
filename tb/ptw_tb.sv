`timescale 1ns/1ps

module ptw_tb;

  import ptw_tb_pkg::*;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_BROADCAST = 2;
  localparam int OP_RESERVED = 3;
  localparam int ST_NONE = 0;
  localparam int ST_DONE = 1;
  localparam int ST_REJECTED = 2;
  localparam int ANY_ST = -1;

  localparam int REG_CONTROL = 4'h0;
  localparam int REG_STATUS = 4'h1;
  localparam int REG_BIST_CONTROL = 4'h2;
  localparam int REG_BIST_RESULT = 4'h3;
  localparam int REG_TABLE_BASE = 4'h4;
  localparam int REG_INVALIDATE = 4'h8;

  localparam int CASE_WORDS = 16384;
  // cycles that quad_ready may stay low past the 128-cycle sweep
  localparam int SWEEP_SLACK = 24;
  localparam int EXPECT_WORDS = 16384;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  clk_period_ns = 1.176;
  real  ring_period_ns = 10.0;
  real  ring_phase_ns = 0.0;

  // quad and translation ports
  logic [7:0]       quad_valid;
  logic [7:0]       quad_ready;
  logic [7:0][5:0]  quad_tag;
  logic [7:0][1:0]  quad_ctx;
  logic [7:0][31:0] quad_base;
  logic [7:0][3:0]  quad_width_log2;
  logic [7:0][3:0]  quad_height_log2;
  logic [7:0][3:0]  quad_tail_level;
  logic [7:0][15:0] quad_level;
  logic [7:0][47:0] quad_x;
  logic [7:0][47:0] quad_y;
  logic [7:0]       xlat_valid;
  logic [7:0][5:0]  xlat_tag;
  logic [7:0][7:0]  xlat_status;
  logic [7:0][95:0] xlat_ppn;
  logic [7:0][31:0] xlat_attr;

  // AXI4 read channels
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // ring and test ports
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

  ptw_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .quad0_valid(quad_valid[0]),
    .quad0_ready(quad_ready[0]),
    .quad0_tag(quad_tag[0]),
    .quad0_ctx(quad_ctx[0]),
    .quad0_base(quad_base[0]),
    .quad0_width_log2(quad_width_log2[0]),
    .quad0_height_log2(quad_height_log2[0]),
    .quad0_tail_level(quad_tail_level[0]),
    .quad0_level(quad_level[0]),
    .quad0_x(quad_x[0]),
    .quad0_y(quad_y[0]),
    .xlat0_valid(xlat_valid[0]),
    .xlat0_tag(xlat_tag[0]),
    .xlat0_status(xlat_status[0]),
    .xlat0_ppn(xlat_ppn[0]),
    .xlat0_attr(xlat_attr[0]),
    .quad1_valid(quad_valid[1]),
    .quad1_ready(quad_ready[1]),
    .quad1_tag(quad_tag[1]),
    .quad1_ctx(quad_ctx[1]),
    .quad1_base(quad_base[1]),
    .quad1_width_log2(quad_width_log2[1]),
    .quad1_height_log2(quad_height_log2[1]),
    .quad1_tail_level(quad_tail_level[1]),
    .quad1_level(quad_level[1]),
    .quad1_x(quad_x[1]),
    .quad1_y(quad_y[1]),
    .xlat1_valid(xlat_valid[1]),
    .xlat1_tag(xlat_tag[1]),
    .xlat1_status(xlat_status[1]),
    .xlat1_ppn(xlat_ppn[1]),
    .xlat1_attr(xlat_attr[1]),
    .quad2_valid(quad_valid[2]),
    .quad2_ready(quad_ready[2]),
    .quad2_tag(quad_tag[2]),
    .quad2_ctx(quad_ctx[2]),
    .quad2_base(quad_base[2]),
    .quad2_width_log2(quad_width_log2[2]),
    .quad2_height_log2(quad_height_log2[2]),
    .quad2_tail_level(quad_tail_level[2]),
    .quad2_level(quad_level[2]),
    .quad2_x(quad_x[2]),
    .quad2_y(quad_y[2]),
    .xlat2_valid(xlat_valid[2]),
    .xlat2_tag(xlat_tag[2]),
    .xlat2_status(xlat_status[2]),
    .xlat2_ppn(xlat_ppn[2]),
    .xlat2_attr(xlat_attr[2]),
    .quad3_valid(quad_valid[3]),
    .quad3_ready(quad_ready[3]),
    .quad3_tag(quad_tag[3]),
    .quad3_ctx(quad_ctx[3]),
    .quad3_base(quad_base[3]),
    .quad3_width_log2(quad_width_log2[3]),
    .quad3_height_log2(quad_height_log2[3]),
    .quad3_tail_level(quad_tail_level[3]),
    .quad3_level(quad_level[3]),
    .quad3_x(quad_x[3]),
    .quad3_y(quad_y[3]),
    .xlat3_valid(xlat_valid[3]),
    .xlat3_tag(xlat_tag[3]),
    .xlat3_status(xlat_status[3]),
    .xlat3_ppn(xlat_ppn[3]),
    .xlat3_attr(xlat_attr[3]),
    .quad4_valid(quad_valid[4]),
    .quad4_ready(quad_ready[4]),
    .quad4_tag(quad_tag[4]),
    .quad4_ctx(quad_ctx[4]),
    .quad4_base(quad_base[4]),
    .quad4_width_log2(quad_width_log2[4]),
    .quad4_height_log2(quad_height_log2[4]),
    .quad4_tail_level(quad_tail_level[4]),
    .quad4_level(quad_level[4]),
    .quad4_x(quad_x[4]),
    .quad4_y(quad_y[4]),
    .xlat4_valid(xlat_valid[4]),
    .xlat4_tag(xlat_tag[4]),
    .xlat4_status(xlat_status[4]),
    .xlat4_ppn(xlat_ppn[4]),
    .xlat4_attr(xlat_attr[4]),
    .quad5_valid(quad_valid[5]),
    .quad5_ready(quad_ready[5]),
    .quad5_tag(quad_tag[5]),
    .quad5_ctx(quad_ctx[5]),
    .quad5_base(quad_base[5]),
    .quad5_width_log2(quad_width_log2[5]),
    .quad5_height_log2(quad_height_log2[5]),
    .quad5_tail_level(quad_tail_level[5]),
    .quad5_level(quad_level[5]),
    .quad5_x(quad_x[5]),
    .quad5_y(quad_y[5]),
    .xlat5_valid(xlat_valid[5]),
    .xlat5_tag(xlat_tag[5]),
    .xlat5_status(xlat_status[5]),
    .xlat5_ppn(xlat_ppn[5]),
    .xlat5_attr(xlat_attr[5]),
    .quad6_valid(quad_valid[6]),
    .quad6_ready(quad_ready[6]),
    .quad6_tag(quad_tag[6]),
    .quad6_ctx(quad_ctx[6]),
    .quad6_base(quad_base[6]),
    .quad6_width_log2(quad_width_log2[6]),
    .quad6_height_log2(quad_height_log2[6]),
    .quad6_tail_level(quad_tail_level[6]),
    .quad6_level(quad_level[6]),
    .quad6_x(quad_x[6]),
    .quad6_y(quad_y[6]),
    .xlat6_valid(xlat_valid[6]),
    .xlat6_tag(xlat_tag[6]),
    .xlat6_status(xlat_status[6]),
    .xlat6_ppn(xlat_ppn[6]),
    .xlat6_attr(xlat_attr[6]),
    .quad7_valid(quad_valid[7]),
    .quad7_ready(quad_ready[7]),
    .quad7_tag(quad_tag[7]),
    .quad7_ctx(quad_ctx[7]),
    .quad7_base(quad_base[7]),
    .quad7_width_log2(quad_width_log2[7]),
    .quad7_height_log2(quad_height_log2[7]),
    .quad7_tail_level(quad_tail_level[7]),
    .quad7_level(quad_level[7]),
    .quad7_x(quad_x[7]),
    .quad7_y(quad_y[7]),
    .xlat7_valid(xlat_valid[7]),
    .xlat7_tag(xlat_tag[7]),
    .xlat7_status(xlat_status[7]),
    .xlat7_ppn(xlat_ppn[7]),
    .xlat7_attr(xlat_attr[7]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  ptw_tb_l2 u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arprot(axi_arprot),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  ptw_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  for (genvar k = 0; k < SLICES; k++) begin : g_quad
    ptw_tb_quad u_quad (
      .clk(clk),
      .slice_index(3'(k)),
      .quad_valid(quad_valid[k]),
      .quad_ready(quad_ready[k]),
      .quad_tag(quad_tag[k]),
      .quad_ctx(quad_ctx[k]),
      .quad_base(quad_base[k]),
      .quad_width_log2(quad_width_log2[k]),
      .quad_height_log2(quad_height_log2[k]),
      .quad_tail_level(quad_tail_level[k]),
      .quad_level(quad_level[k]),
      .quad_x(quad_x[k]),
      .quad_y(quad_y[k]),
      .xlat_valid(xlat_valid[k]),
      .xlat_tag(xlat_tag[k])
    );
  end

  ptw_tb_scoreboard u_scoreboard (
    .clk(clk),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_tag(quad_tag),
    .quad_ctx(quad_ctx),
    .quad_base(quad_base),
    .quad_width_log2(quad_width_log2),
    .quad_height_log2(quad_height_log2),
    .quad_tail_level(quad_tail_level),
    .quad_level(quad_level),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .xlat_valid(xlat_valid),
    .xlat_tag(xlat_tag),
    .xlat_status(xlat_status),
    .xlat_ppn(xlat_ppn),
    .xlat_attr(xlat_attr)
  );

  // clocks

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(1.0);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // The test program is a class, and Verilator does not propagate its writes to
  // signals that feed the design's combinational logic, so the resets are
  // driven from here at a requested point of the clock period.
  bit  rst_n_request = 1'b0;
  bit  ring_rst_n_request = 1'b0;
  real rst_n_offset = 0.5;
  real ring_rst_n_offset = 0.5;

  always @(posedge clk) begin
    if (rst_n != rst_n_request) begin
      #(clk_period_ns * rst_n_offset);
      rst_n = rst_n_request;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n != ring_rst_n_request) begin
      #(ring_period_ns * ring_rst_n_offset);
      ring_rst_n = ring_rst_n_request;
    end
  end

  // reset as the clk logic sees it, with a margin on each side of the five-cycle distribution
  int rst_low_cycles = 0;
  int rst_high_cycles = 0;
  int rst_last_low = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      rst_low_cycles++;
      rst_high_cycles = 0;
      rst_last_low = rst_low_cycles;
    end else begin
      rst_low_cycles = 0;
      rst_high_cycles++;
    end
    clk_logic_in_reset = rst_n ? (rst_last_low >= 7 && rst_high_cycles <= 3) : (rst_low_cycles >= 7);
    if (clk_logic_in_reset) begin
      clk_reset_acted = 1'b1;
    end
  end

  // Transfers at the top's ports at rising edges where the clk logic is in reset, from the sixth
  // edge after rst_n falls at the port to the fifth after it rises.
  bit              reset_watch = 1'b0;
  int              edges_low = 0;
  int              edges_high = 0;
  int              edges_last_low = 0;
  bit [7:0]        reset_offered;
  bit [7:0]        reset_offered_at_fall;
  bit [7:0]        reset_valid_in_reset;
  int              reset_quads [SLICES];
  int              reset_first_quad_edge;
  int              reset_rready_edges;
  int              reset_first_rready_edge;
  int              reset_beats;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_low++;
      edges_high = 0;
      edges_last_low = edges_low;
    end else begin
      edges_low = 0;
      edges_high++;
    end
    if (reset_watch) begin
      if (rst_n) begin
        reset_offered = quad_valid & quad_ready;
      end else if (edges_low == 1) begin
        reset_offered_at_fall = reset_offered;
      end
      if ((!rst_n && edges_low >= 6) || (rst_n && edges_last_low >= 6 && edges_high <= 5)) begin
        if (!rst_n && edges_low == 6) begin
          reset_valid_in_reset = quad_valid;
        end
        for (int s = 0; s < SLICES; s++) begin
          if (quad_valid[s] && quad_ready[s]) begin
            if (reset_quads.sum() == 0) begin
              reset_first_quad_edge = edges_low;
            end
            reset_quads[s]++;
          end
        end
        if (axi_rready) begin
          if (reset_rready_edges == 0) begin
            reset_first_rready_edge = edges_low;
          end
          reset_rready_edges++;
        end
        if (axi_rvalid && axi_rready) begin
          reset_beats++;
        end
      end
    end
  end

  // L2 reads and quad_ready around a ring reset
  bit              table_watch = 1'b0;
  bit              reload_passed = 1'b0;
  longint unsigned ring_rise_cycle;
  bit [39:0]       table_floor;
  int              stray_reads = 0;
  int              late_stray_reads = 0;
  int              level1_reads = 0;
  bit              ready_watch = 1'b0;
  bit [7:0]        ready_seen;

  always @(posedge clk) begin
    if (table_watch && axi_arvalid && axi_arready) begin
      if (axi_araddr < table_floor) begin
        // after the reload a walk from base 0 is judged by the results it returns
        if (reload_passed) begin
          if (late_stray_reads == 0) begin
            note($sformatf("L2 read at %010h, below every programmed table, %0d cycles after ring_rst_n rose",
                           axi_araddr, cycle - ring_rise_cycle));
          end
          late_stray_reads++;
        end else begin
          if (stray_reads == 0) begin
            fail($sformatf("L2 read at %010h, below every programmed table (%010h), with ring_rst_n %0b%s", axi_araddr,
                           table_floor, ring_rst_n, (axi_araddr < 40'h2000) ? ": a level-1 entry of table base 0" : ""));
          end
          stray_reads++;
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (axi_araddr - {table_base[c], 12'd0} < 40'h2000) begin
          level1_reads++;
        end
      end
    end
    if (ready_watch) begin
      ready_seen |= quad_ready;
    end
  end

  // test program state

  string     test_name;
  int        seed;
  int        tests_done = 0;
  resource_t resources [8];
  resource_t hot [4];
  real       last_command_ns [9];
  int        quads_per_kcycle;
  bit        quads_per_kcycle_valid;
  int        workload_quads_per_kcycle;
  bit        workload_valid;
  bit        spurious_expected;
  logic [63:0] case_words [CASE_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];
  logic [31:0] fresh_next = 32'h5000_0000;
  longint unsigned bist_command_cycle [SLICES];
  // walk-cache keys as the interface describes them, oldest first
  logic [23:0] walk_cache_keys [$];

  // the test program is a class, so that its tasks are called rather than inlined at every call
  class TestProgram;

    static task clk_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    static task ring_cycles(input int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // ring access

    static function bit is_command(input int op, input int register);
      return op == OP_BROADCAST || (op == OP_WRITE && register != REG_STATUS);
    endfunction

    static task command_spacing(input int hop, input int op);
      real ready_ns;
      ready_ns = 0.0;
      for (int n = 0; n < 9; n++) begin
        if ((op == OP_BROADCAST || n == hop) && last_command_ns[n] + 20.0 * ring_period_ns > ready_ns) begin
          ready_ns = last_command_ns[n] + 20.0 * ring_period_ns;
        end
      end
      while ($realtime < ready_ns) begin
        @(posedge ring_clk);
      end
    endtask

    static function void note_command(input int hop, input int op);
      for (int n = 0; n < 9; n++) begin
        if (op == OP_BROADCAST || n == hop) begin
          last_command_ns[n] = $realtime;
        end
      end
    endfunction

    static task ring_access(input int hop, input int op, input int register, input logic [31:0] data,
                               input int expect_st, output logic [31:0] result);
      bit         returned;
      logic [7:0] hop_out;
      logic [7:0] control_out;
      if (is_command(op, register)) begin
        command_spacing(hop, op);
        note_command(hop, op);
      end
      u_ring.transact(8'(hop), {2'(op), 2'b00, 4'(register)}, data, returned, hop_out, control_out, result);
      if (!returned) begin
        fail($sformatf("ring packet to hop %0d reg %0h was lost", hop, register));
      end else if (expect_st != ANY_ST && int'(control_out[5:4]) != expect_st) begin
        fail($sformatf("ring packet to hop %0d op %0d reg %0h returned st %0d, expected %0d", hop, op, register,
                       control_out[5:4], expect_st));
      end
    endtask

    static task ring_write(input int hop, input int register, input logic [31:0] data);
      logic [31:0] result;
      ring_access(hop, OP_WRITE, register, data, ST_DONE, result);
    endtask

    static task ring_read(input int hop, input int register, output logic [31:0] result);
      ring_access(hop, OP_READ, register, 32'h0, ST_DONE, result);
    endtask

    static task ring_expect(input int hop, input int register, input logic [31:0] mask, input logic [31:0] value,
                               input string what);
      logic [31:0] result;
      ring_read(hop, register, result);
      if ((result & mask) != value) begin
        fail($sformatf("%s: hop %0d reg %0h reads %0h, expected %0h under mask %0h", what, hop, register, result, value,
                       mask));
      end
    endtask

    static task wait_guarantee();
      while ($realtime < u_ring.last_out_ns + 32.0 * ring_period_ns + 2.0 * ring_period_ns) begin
        @(posedge clk);
      end
    endtask

    static task packet_entered();
      while (ring_in_valid !== 1'b1) begin
        @(posedge ring_clk);
      end
    endtask

    // An acting slice sweeps for 128 cycles with quad_ready low, and its waiting entries do not
    // hold quad_ready low past that, since their requests are sent again to new walks.
    static task watch_sweep(input bit [7:0] slices, input int longest);
      longint unsigned fell [SLICES];
      bit [7:0]        low;
      bit [7:0]        pending;
      int              waited;
      packet_entered();
      low = '0;
      pending = slices;
      waited = 0;
      while (pending != 0) begin
        @(posedge clk);
        waited++;
        for (int s = 0; s < SLICES; s++) begin
          if (!pending[s]) begin
            continue;
          end
          if (!low[s] && !quad_ready[s]) begin
            low[s] = 1'b1;
            fell[s] = cycle;
            note($sformatf("slice %0d: quad_ready fell at the packet", s));
          end else if (low[s] && quad_ready[s]) begin
            pending[s] = 1'b0;
            if (cycle - fell[s] < 128 || cycle - fell[s] > longint'(longest)) begin
              fail($sformatf("slice %0d: quad_ready low for %0d cycles at the packet, expected 128 to %0d", s,
                             cycle - fell[s], longest));
            end
          end
        end
        if (waited > 300 + longest) begin
          fail($sformatf("quad_ready of slices %b stayed low past %0d cycles, of slices %b never fell at the packet",
                         pending & low, longest, pending & ~low));
          return;
        end
      end
    endtask

    static task broadcast_watched(input int register, input logic [31:0] data, input bit [7:0] slices,
                                  input int longest);
      fork
        watch_sweep(slices, longest);
        broadcast_change(register, data, 1'b0);
      join
    endtask

    static function int walk_cycles();
      return 3 * (l2_latency_max + 10) + 30;
    endfunction

    // broadcast invalidate or base write; quads accepted before the guarantee may see either table
    static task broadcast_change(input int register, input logic [31:0] data, input bit settle);
      logic [31:0] result;
      u_scoreboard.loosen_outstanding();
      u_scoreboard.sweep_all();
      ring_access(0, OP_BROADCAST, register, data, ST_DONE, result);
      note($sformatf("broadcast to register %0h returned", register));
      u_scoreboard.sweep_all();
      if (settle) begin
        wait_guarantee();
        close_window();
        u_scoreboard.sweep_all();
      end
    endtask

    // bases first, so that no enabled slice walks from a base of zero
    static task configure(input bit walker, input bit [7:0] slices);
      bit          returned;
      logic [7:0]  hop_out;
      logic [7:0]  control_out;
      logic [31:0] data_out;
      for (int c = 0; c < 4; c++) begin
        broadcast_change(REG_TABLE_BASE + c, {4'd0, table_base[c]}, 1'b0);
      end
      command_spacing(0, OP_BROADCAST);
      u_ring.received.delete();
      for (int n = 0; n < 9; n++) begin
        note_command(n, OP_WRITE);
        u_ring.send(8'(n), {2'(OP_WRITE), 2'b00, 4'(REG_CONTROL)}, {31'd0, (n == 0) ? walker : slices[n - 1]});
      end
      for (int n = 0; n < 9; n++) begin
        u_ring.receive(returned, hop_out, control_out, data_out);
        if (!returned || control_out[5:4] != 2'(ST_DONE)) begin
          fail($sformatf("configure: CONTROL write %0d returned %0b st %0d", n, returned, control_out[5:4]));
        end
      end
      wait_guarantee();
      close_window();
      u_scoreboard.sweep_all();
    endtask

    static task wait_ready(input bit [7:0] slices, input int limit);
      int waited;
      waited = 0;
      while ((quad_ready & slices) != slices) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("quad_ready %b did not rise in slices %b", quad_ready, slices));
          return;
        end
      end
    endtask

    static function bit drivers_idle();
      for (int s = 0; s < SLICES; s++) begin
        if (driver_offering[s] || quad_queue[s].size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    static task quiesce(input int limit);
      int waited;
      waited = 0;
      while (!(drivers_idle() && outstanding_total() == 0 && l2_outstanding == 0 && cycle > l2_last_busy_cycle + 40)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("traffic did not drain: queued %0d %0d %0d %0d %0d %0d %0d %0d, outstanding %0d %0d %0d %0d %0d %0d %0d %0d, L2 %0d",
                         quad_queue[0].size(), quad_queue[1].size(), quad_queue[2].size(), quad_queue[3].size(),
                         quad_queue[4].size(), quad_queue[5].size(), quad_queue[6].size(), quad_queue[7].size(),
                         outstanding[0], outstanding[1], outstanding[2], outstanding[3], outstanding[4],
                         outstanding[5], outstanding[6], outstanding[7], l2_outstanding));
          u_scoreboard.dump_outstanding();
          // later steps would only time out behind the stalled slices
          $display("BENCH FAIL traffic stalled");
          $finish;
        end
      end
    endtask

    static task set_rst_n(input bit value);
      int hundredths;
      hundredths = $urandom_range(90, 10);
      // at exactly half a period rst_n changes on the falling edge, where Verilator drops the quad
      // drivers' update, so that draw is moved to 0.51
      if (hundredths == 50) begin
        hundredths = 51;
      end
      set_rst_n_at(value, hundredths / 100.0);
    endtask

    static task set_rst_n_at(input bit value, input real offset);
      rst_n_offset = offset;
      rst_n_request = value;
      while (rst_n != value) begin
        @(posedge clk);
      end
      if (value) begin
        for (int s = 0; s < SLICES; s++) begin
          ready_low_until[s] = cycle + 128;
        end
      end
    endtask

    static task set_ring_rst_n(input bit value);
      ring_rst_n_offset = $urandom_range(90, 10) / 100.0;
      ring_rst_n_request = value;
      while (ring_rst_n != value) begin
        @(posedge ring_clk);
      end
    endtask

    // resets at the specification's minimum lengths, asserted and released at a random point of the clock period
    static task pulse_rst_n(input int cycles);
      set_rst_n(1'b0);
      clk_cycles(cycles);
      set_rst_n(1'b1);
    endtask

    static task pulse_ring_rst_n(input int cycles);
      set_ring_rst_n(1'b0);
      ring_cycles(cycles);
      set_ring_rst_n(1'b1);
    endtask

    // tables

    static task build_tables();
      for (int c = 0; c < 4; c++) begin
        table_base[c] = allocate_table() >> 12;
      end
      resources[0] = '{ctx: 2'd0, base: 32'h0001_0000, width_log2: 4'd5, height_log2: 4'd4, tail_level: 4'd4};
      resources[1] = '{ctx: 2'd1, base: 32'h0001_0000, width_log2: 4'd5, height_log2: 4'd4, tail_level: 4'd4};
      resources[2] = '{ctx: 2'd2, base: 32'h00A0_0400, width_log2: 4'd3, height_log2: 4'd3, tail_level: 4'd2};
      resources[3] = '{ctx: 2'd3, base: 32'hFFFF_FF00, width_log2: 4'd4, height_log2: 4'd4, tail_level: 4'd3};
      resources[4] = '{ctx: 2'd0, base: 32'h0400_0000, width_log2: 4'd6, height_log2: 4'd2, tail_level: 4'd5};
      resources[5] = '{ctx: 2'd1, base: 32'h1234_5600, width_log2: 4'd2, height_log2: 4'd2, tail_level: 4'd1};
      resources[6] = '{ctx: 2'd2, base: 32'h0001_0000, width_log2: 4'd4, height_log2: 4'd3, tail_level: 4'd3};
      resources[7] = '{ctx: 2'd3, base: 32'h0800_0000, width_log2: 4'd3, height_log2: 4'd5, tail_level: 4'd4};
      for (int r = 0; r < 8; r++) begin
        map_resource(resources[r], 13);
      end
      for (int c = 0; c < 4; c++) begin
        hot[c] = '{ctx: 2'(c), base: 32'h0200_0000, width_log2: 4'd4, height_log2: 4'd3, tail_level: 4'd1};
        map_resource(hot[c], 0);
      end
    endtask

    // traffic

    static task push(input int s, input quad_t quad);
      quad_queue[s].push_back(quad);
    endtask

    static function quad_t mixed_quad(input int kind);
      resource_t resource;
      resource = resources[$urandom_range(7, 0)];
      case (kind % 4)
        0: return footprint_quad(resource, int'($urandom_range(int'(resource.tail_level) - 1, 0)));
        1: return duplicate_quad(resource);
        default: return random_quad(resource);
      endcase
    endfunction

    static task random_traffic(input bit [7:0] slices, input int count);
      for (int i = 0; i < count; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (slices[s]) begin
            push(s, mixed_quad(int'($urandom_range(3, 0))));
          end
        end
      end
    endtask

    // waits until every offered quad has returned
    static task drain(input int limit);
      int waited;
      waited = 0;
      while (!(drivers_idle() && outstanding_total() == 0)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d quads did not return", outstanding_total()));
          return;
        end
      end
    endtask

    // every group of the hot resource once, as aligned footprints, one quad at a time so
    // that no fill finds the fill queue full
    static task warm_hot(input bit [7:0] slices, input bit gentle = 1'b1);
      quad_t quad;
      for (int group = 0; group <= 32; group++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (!slices[s]) begin
            continue;
          end
          quad = make_quad(hot[s % 4]);
          if (group == 32) begin
            for (int p = 0; p < 4; p++) begin
              set_probe(quad, p, 1 + p, 0, 0);
            end
          end else begin
            set_probe(quad, 0, 0, 2 * (group % 8), 2 * (group / 8));
            set_probe(quad, 1, 0, 2 * (group % 8) + 1, 2 * (group / 8));
            set_probe(quad, 2, 0, 2 * (group % 8), 2 * (group / 8) + 1);
            set_probe(quad, 3, 0, 2 * (group % 8) + 1, 2 * (group / 8) + 1);
          end
          push(s, quad);
        end
        if (gentle) begin
          drain(3000);
        end
      end
    endtask

    static function quad_t hot_quad(input int s, input int i);
      quad_t quad;
      if (i % 16 == 15) begin
        // the tail page, on every probe
        quad = make_quad(hot[s % 4]);
        for (int p = 0; p < 4; p++) begin
          set_probe(quad, p, 1 + (i + p) % 8, 0, 0);
        end
        return quad;
      end
      quad = footprint_quad(hot[s % 4], 0);
      if (i % 16 == 7) begin
        // one probe past the level edge
        set_probe(quad, 3, 0, 16, 0);
      end
      return quad;
    endfunction

    // an aligned footprint of level 0 with its probes in one of the 24 orders, so that every
    // pair of lanes meets every pair of banks
    static function quad_t ordered_footprint(input resource_t resource, input int order);
      quad_t quad;
      int    corners [$];
      int    pick;
      int    x;
      int    y;
      quad = make_quad(resource);
      x = 2 * int'($urandom_range(level_width(resource, 0) / 2 - 1, 0));
      y = 2 * int'($urandom_range(level_height(resource, 0) / 2 - 1, 0));
      corners = '{0, 1, 2, 3};
      for (int p = 0; p < 4; p++) begin
        pick = order % (4 - p);
        order = order / (4 - p);
        set_probe(quad, p, 0, x + corners[pick] % 2, y + corners[pick] / 2);
        corners.delete(pick);
      end
      return quad;
    endfunction

    static task hot_traffic(input bit [7:0] slices, input int count);
      for (int i = 0; i < count; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (slices[s]) begin
            push(s, hot_quad(s, i));
          end
        end
      end
    endtask

    // a hit measurement for runs whose own traffic leaves too few certain hits
    static task hit_phase();
      if (hit_latency_count >= 16) begin
        return;
      end
      quiesce(20000);
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b1);
      wait_ready(8'hFF, 2000);
      warm_hot(8'hFF);
      quiesce(20000);
      clk_cycles(80);
      hot_traffic(8'hFF, 32);
      quiesce(5000);
    endtask

    // runs

    static task start_up();
      release_resets();
      configure(1'b1, 8'hFF);
      wait_ready(8'hFF, 2000);
    endtask

    // a later test of the run starts from both resets at their minimum lengths, so no cached
    // translation, walk or configuration of the test before it remains
    static task release_resets();
      if (tests_done != 0) begin
        fork
          pulse_rst_n(64);
          pulse_ring_rst_n(8);
        join
        ring_cycles(8);
        return;
      end
      ring_cycles(10);
      clk_cycles(70);
      checks_on = 1'b1;
      fork
        set_ring_rst_n(1'b1);
        set_rst_n(1'b1);
      join
      ring_cycles(10);
    endtask

    static task run_workload();
      resource_t   resource;
      quad_t       quad;
      int          pool [$];
      int          new_pages [SLICES];
      int          first [SLICES];
      int          last [SLICES];
      int          reads;
      int          total;
      int          group;
      int          bank;
      int          hot_group;
      localparam int WINDOW = 2000;
      localparam int QUADS = 2300;

      l2_latency_min = 1;
      l2_latency_max = 2;
      l2_reorder = 0;
      resource = '{ctx: 2'd0, base: 32'h0300_0000, width_log2: 4'd10, height_log2: 4'd10, tail_level: 4'd10};
      // new pages avoid the rows of the hot groups, so that installs never evict a hot page
      for (int g = 0; g < 1024; g++) begin
        if (g % 128 >= 32) begin
          pool.push_back(g);
          for (int b = 0; b < 4; b++) begin
            map_page(2'd0, resource.base + 32'(4 * g + b), default_ppn(2'd0, resource.base + 32'(4 * g + b)), 8'h3C);
          end
        end
      end
      for (int g = 1024; g < 1056; g++) begin
        for (int b = 0; b < 4; b++) begin
          map_page(2'd0, resource.base + 32'(4 * g + b), default_ppn(2'd0, resource.base + 32'(4 * g + b)), 8'h3D);
        end
      end
      start_up();

      // warm the hot groups, four per slice, one at a time
      for (int i = 0; i < 4; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          hot_group = 1024 + 4 * s + i;
          quad = make_quad(resource);
          for (int p = 0; p < 4; p++) begin
            set_probe(quad, p, 0, 2 * (hot_group % 512) + p % 2, 2 * (hot_group / 512) + p / 2);
          end
          push(s, quad);
        end
        drain(3000);
      end
      quiesce(5000);
      clk_cycles(80);

      // seven hot quads, then one with a page never seen, in every slice
      for (int s = 0; s < SLICES; s++) begin
        new_pages[s] = 0;
        for (int i = 0; i < QUADS; i++) begin
          hot_group = 1024 + 4 * s + i % 4;
          quad = make_quad(resource);
          if (i % 8 == 7) begin
            bank = new_pages[s] % 4;
            group = pool[8 * (new_pages[s] / 4) + s];
            new_pages[s]++;
            for (int p = 0; p < 4; p++) begin
              if (p == bank) begin
                set_probe(quad, p, 0, 2 * (group % 512) + p % 2, 2 * (group / 512) + p / 2);
              end else begin
                set_probe(quad, p, 0, 2 * (hot_group % 512) + p % 2, 2 * (hot_group / 512) + p / 2);
              end
            end
          end else begin
            for (int p = 0; p < 4; p++) begin
              set_probe(quad, p, 0, 2 * (hot_group % 512) + p % 2, 2 * (hot_group / 512) + p / 2);
            end
          end
          push(s, quad);
        end
      end
      clk_cycles(100);
      reads = l2_reads;
      for (int s = 0; s < SLICES; s++) begin
        first[s] = accepted[s];
      end
      clk_cycles(WINDOW);
      total = 0;
      workload_quads_per_kcycle = 1000;
      for (int s = 0; s < SLICES; s++) begin
        last[s] = accepted[s] - first[s];
        total += last[s];
        if (last[s] * 1000 / WINDOW < workload_quads_per_kcycle) begin
          workload_quads_per_kcycle = last[s] * 1000 / WINDOW;
        end
        if (quad_queue[s].size() == 0) begin
          fail($sformatf("workload: slice %0d ran out of quads inside the window", s));
        end
      end
      workload_valid = 1'b1;
      note($sformatf("workload: %0d quads in %0d cycles over eight slices, %0d L2 reads", total, WINDOW, l2_reads - reads));
      quiesce(20000);
    endtask

    static task run_hits();
      int first [SLICES];
      int count;
      localparam int WINDOW = 1000;

      start_up();
      warm_hot(8'hFF);
      quiesce(20000);
      clk_cycles(80);
      hit_latency_strict = 1'b1;
      hot_traffic(8'hFF, WINDOW + 150);
      clk_cycles(50);
      for (int s = 0; s < SLICES; s++) begin
        first[s] = accepted[s];
      end
      clk_cycles(WINDOW);
      quads_per_kcycle = 1000;
      for (int s = 0; s < SLICES; s++) begin
        count = (accepted[s] - first[s]) * 1000 / WINDOW;
        if (count < quads_per_kcycle) begin
          quads_per_kcycle = count;
        end
        if (quad_queue[s].size() == 0) begin
          fail($sformatf("hits: slice %0d ran out of quads inside the window", s));
        end
      end
      quads_per_kcycle_valid = 1'b1;
      quiesce(5000);

      // four pages in four banks take one issue cycle whatever lanes they arrive on
      for (int order = 0; order < 24; order++) begin
        for (int s = 0; s < SLICES; s++) begin
          push(s, ordered_footprint(hot[s % 4], order));
        end
      end
      quiesce(5000);
      hit_latency_strict = 1'b0;

      // hits in every context of one slice
      for (int i = 0; i < 64; i++) begin
        push(0, footprint_quad(hot[i % 4], 0));
      end
      quiesce(5000);

      fill_every_set();
    endtask

    // four pages of one row, one in each bank, as a 2x2 footprint
    static function quad_t row_quad(input logic [1:0] ctx, input logic [31:0] region, input int row);
      resource_t resource;
      quad_t     quad;
      resource = '{ctx: ctx, base: region + 32'(4 * row), width_log2: 4'd1, height_log2: 4'd1, tail_level: 4'd15};
      quad = make_quad(resource);
      for (int p = 0; p < 4; p++) begin
        set_probe(quad, p, 0, p % 2, p / 2);
      end
      return quad;
    endfunction

    // two pages in every set of every slice
    // The second install of a set must take the way that the first left free, so both pages hit
    // afterwards and no walk is made.
    static task fill_every_set();
      logic [31:0] regions [2];
      int          reads;

      regions = '{32'h7000_0000, 32'h7000_0200};
      foreach (regions[r]) begin
        for (int page = 0; page < 512; page++) begin
          map_page(2'd0, regions[r] + 32'(page), default_ppn(2'd0, regions[r] + 32'(page)), 8'h3C);
        end
      end
      l2_latency_min = 1;
      l2_latency_max = 2;
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b1);
      wait_ready(8'hFF, 2000);

      // one row at a time, so that no fill finds the fill queue full
      foreach (regions[r]) begin
        for (int row = 0; row < 128; row++) begin
          for (int s = 0; s < SLICES; s++) begin
            push(s, row_quad(2'd0, regions[r], row));
          end
          drain(3000);
        end
      end
      quiesce(20000);
      clk_cycles(80);

      reads = l2_reads;
      foreach (regions[r]) begin
        for (int row = 0; row < 128; row++) begin
          for (int s = 0; s < SLICES; s++) begin
            push(s, row_quad(2'd0, regions[r], row));
          end
        end
      end
      quiesce(20000);
      if (l2_reads != reads) begin
        fail($sformatf("two pages of one set: %0d reads after both were installed", l2_reads - reads));
      end
    endtask

    static task run_case_file(input string name);
      int          position;
      int          probe_index;
      logic [63:0] head;
      logic [7:0]  opcode;
      quad_t       quad;
      int          slice;
      int          quads;
      bit          waited_packet;

      for (int i = 0; i < CASE_WORDS; i++) begin
        case_words[i] = '0;
      end
      for (int i = 0; i < EXPECT_WORDS; i++) begin
        expect_words[i] = '0;
      end
      $readmemh({"tests/cases/", name, ".hex"}, case_words);
      $readmemh({"tests/cases/", name, ".expected.hex"}, expect_words);
      position = 0;
      probe_index = 0;
      quads = 0;
      waited_packet = 1'b1;
      while (position < CASE_WORDS) begin
        head = case_words[position];
        opcode = head[63:56];
        if (opcode == 8'h00) begin
          break;
        end
        case (opcode)
          8'h01: begin
            if (!window_open) begin
              quiesce(50000);
              open_window();
            end
            write_word(head[39:0], case_words[position + 1]);
            if (head[50:48] != 3'd0) begin
              beat_flags[head[39:4]] = head[50:48];
            end else if (beat_flags.exists(head[39:4])) begin
              beat_flags.delete(head[39:4]);
            end
            position += 2;
          end
          8'h02: begin
            if (!window_open) begin
              quiesce(50000);
              open_window();
            end
            table_base[head[49:48]] = head[27:0];
            broadcast_change(REG_TABLE_BASE + int'(head[49:48]), {4'd0, head[27:0]}, !head[52]);
            waited_packet = !head[52];
            position += 1;
          end
          8'h04: begin
            if (!window_open) begin
              quiesce(50000);
              open_window();
            end
            broadcast_change(REG_INVALIDATE, 32'd0, !head[52]);
            waited_packet = !head[52];
            position += 1;
          end
          8'h05: begin
            quiesce(50000);
            if (!waited_packet) begin
              wait_guarantee();
            end
            waited_packet = 1'b1;
            close_window();
            u_scoreboard.sweep_all();
            position += 1;
          end
          8'h03: begin
            slice = int'(head[55:52]);
            quad = '0;
            quad.ctx = head[49:48];
            quad.width_log2 = head[47:44];
            quad.height_log2 = head[43:40];
            quad.tail_level = head[39:36];
            quad.base = head[31:0];
            for (int p = 0; p < 4; p++) begin
              set_probe(quad, p, int'(case_words[position + 1 + p][27:24]), int'(case_words[position + 1 + p][23:12]),
                        int'(case_words[position + 1 + p][11:0]));
              quad.expect_new[p] = expect_words[2 * probe_index][33:0];
              quad.expect_old[p] = expect_words[2 * probe_index + 1][33:0];
              probe_index++;
            end
            quad.has_expect = 1'b1;
            push(slice % SLICES, quad);
            quads++;
            position += 5;
          end
          default: begin
            fail($sformatf("%s: unknown record %0h at word %0d", name, opcode, position));
            return;
          end
        endcase
      end
      quiesce(50000);
      if (window_open) begin
        if (!waited_packet) begin
          wait_guarantee();
        end
        close_window();
      end
      note($sformatf("case file %s: %0d quads", name, quads));
    endtask

    static task run_cases();
      l2_latency_min = 2;
      l2_latency_max = 20;
      l2_arready_percent = 80;
      start_up();
      run_case_file("walk");
      run_case_file("formation");
      run_case_file("quads");
    endtask

    static task run_conflicts();
      l2_latency_min = 2;
      l2_latency_max = 40;
      l2_arready_percent = 70;
      start_up();
      random_traffic(8'hFF, 150);
      quiesce(30000);

      // duplicates and conflicts between hits
      warm_hot(8'h0F);
      quiesce(20000);
      for (int i = 0; i < 120; i++) begin
        for (int s = 0; s < 4; s++) begin
          case (i % 3)
            0: push(s, duplicate_quad(hot[s % 4]));
            1: push(s, random_quad(hot[s % 4]));
            default: push(s, hot_quad(s, i));
          endcase
        end
        for (int s = 4; s < SLICES; s++) begin
          push(s, mixed_quad(i));
        end
      end
      quiesce(30000);
    endtask

    // directed pages outside every resource, each on a leaf beat of its own


    static function logic [31:0] fresh_page(input bit [3:0] contexts, input bit mapped);
      logic [31:0] vpn;
      vpn = fresh_next;
      fresh_next += 32'd8;
      for (int c = 0; c < 4; c++) begin
        if (contexts[c] && mapped) begin
          map_page(2'(c), vpn, default_ppn(2'(c), vpn), 8'(8'h80 + c));
        end
      end
      return vpn;
    endfunction

    // four new pages in four banks, as a 2x2 footprint of a resource of its own
    static function quad_t fresh_group_quad(input logic [1:0] ctx, output logic [31:0] first_page);
      resource_t resource;
      quad_t     quad;
      first_page = fresh_next;
      fresh_next += 32'd8;
      for (int b = 0; b < 4; b++) begin
        map_page(ctx, first_page + 32'(b), default_ppn(ctx, first_page + 32'(b)), 8'h77);
      end
      resource = '{ctx: ctx, base: first_page, width_log2: 4'd1, height_log2: 4'd1, tail_level: 4'd15};
      quad = make_quad(resource);
      for (int p = 0; p < 4; p++) begin
        set_probe(quad, p, 0, p % 2, p / 2);
      end
      return quad;
    endfunction

    // probes on up to four new pages of bank 0, issued over as many cycles
    static function quad_t conflict_quad(input logic [1:0] ctx, input int pages);
      resource_t resource;
      quad_t     quad;
      logic [31:0] first_page;
      first_page = fresh_next;
      fresh_next += 32'd16;
      for (int i = 0; i < 16; i++) begin
        map_page(ctx, first_page + 32'(i), default_ppn(ctx, first_page + 32'(i)), 8'h66);
      end
      resource = '{ctx: ctx, base: first_page, width_log2: 4'd2, height_log2: 4'd2, tail_level: 4'd15};
      quad = make_quad(resource);
      for (int p = 0; p < 4; p++) begin
        if (p < pages) begin
          set_probe(quad, p, 0, 2 * (p % 2), 2 * (p / 2));
        end
      end
      return quad;
    endfunction

    // four new pages in four banks, each on a leaf beat of its own
    static function quad_t spread_quad(input logic [1:0] ctx, output logic [31:0] first_page);
      resource_t resource;
      quad_t     quad;
      first_page = fresh_next;
      fresh_next += 32'd8;
      for (int i = 0; i < 8; i++) begin
        map_page(ctx, first_page + 32'(i), default_ppn(ctx, first_page + 32'(i)), 8'h69);
      end
      resource = '{ctx: ctx, base: first_page, width_log2: 4'd2, height_log2: 4'd1, tail_level: 4'd15};
      quad = make_quad(resource);
      set_probe(quad, 0, 0, 0, 0);
      set_probe(quad, 1, 0, 0, 1);
      set_probe(quad, 2, 0, 3, 0);
      set_probe(quad, 3, 0, 3, 1);
      return quad;
    endfunction

    static function bit [35:0] leaf_beat(input logic [1:0] ctx, input logic [31:0] vpn);
      bit [39:0] address;
      address = leaf_address(ctx, vpn);
      return address[39:4];
    endfunction

    static function int reads_of(input logic [1:0] ctx, input logic [31:0] vpn);
      bit [35:0] beat;
      beat = leaf_beat(ctx, vpn);
      return l2_reads_of.exists(beat) ? int'(l2_reads_of[beat]) : 0;
    endfunction

    static function void remap(input logic [1:0] ctx, input logic [31:0] vpn, input logic [23:0] flip);
      bit [39:0] address;
      bit [63:0] entry;
      address = leaf_address(ctx, vpn);
      entry = read_word(address, 1'b0);
      if (entry[0]) begin
        entry[39:16] = entry[39:16] ^ flip;
        write_word(address, entry);
      end
    endfunction

    // a new leaf table behind the directory entry of vpn, with every page moved
    static function void move_leaf_table(input logic [1:0] ctx, input logic [31:0] vpn, input logic [23:0] flip);
      bit [39:0] level2;
      bit [39:0] level3;
      bit [39:0] moved;
      bit [63:0] entry;
      level2 = directory({table_base[ctx], 12'd0}, {1'b0, vpn[31:22]});
      level3 = directory(level2, vpn[21:11]);
      moved = allocate_table();
      for (int i = 0; i < 2048; i++) begin
        entry = read_word(level3 + 40'(8 * i), 1'b0);
        if (entry[0]) begin
          entry[39:16] = entry[39:16] ^ flip;
          write_word(moved + 40'(8 * i), entry);
        end
      end
      write_word(level2 + {26'd0, vpn[21:11], 3'd0}, {24'd0, moved[39:12], 11'd0, 1'b1});
    endfunction

    static function void map_resource_flipped(input resource_t resource, input logic [23:0] flip);
      logic [31:0] vpn;
      for (int unsigned i = 0; i < resource_pages(resource); i++) begin
        vpn = resource.base + i;
        map_page(resource.ctx, vpn, default_ppn(resource.ctx, vpn) ^ flip, 8'hE1);
      end
    endfunction

    static task wait_held(input int count, input int limit);
      int waited;
      waited = 0;
      while (l2_held < count) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no read reached the L2 hold (%0d held, %0d wanted)", l2_held, count));
          return;
        end
      end
    endtask

    static task wait_slice_done(input int s, input int limit);
      int waited;
      waited = 0;
      while (outstanding[s] != 0 || driver_offering[s] || quad_queue[s].size() != 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("slice %0d: %0d quads still outstanding", s, outstanding[s]));
          return;
        end
      end
    endtask

    static task wait_accepted(input int s, input int previous, input int limit);
      int waited;
      waited = 0;
      while (accepted[s] == previous) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("slice %0d took no quad", s));
          return;
        end
      end
    endtask

    static task expect_reads(input logic [1:0] ctx, input logic [31:0] vpn, input int count, input string what);
      if (reads_of(ctx, vpn) != count) begin
        fail($sformatf("%s: leaf of page %08h read %0d times, expected %0d", what, vpn, reads_of(ctx, vpn), count));
      end
    endtask

    static task expect_walk(input logic [1:0] ctx, input logic [31:0] vpn, input int count, input string what);
      int reads;
      reads = l2_reads;
      push(0, page_quad(ctx, vpn));
      quiesce(5000);
      if (l2_reads - reads != count) begin
        fail($sformatf("%s: walk of page %08h made %0d reads, expected %0d", what, vpn, l2_reads - reads, count));
      end
    endtask

    // one page on the lanes from lane up, with the lanes below it outside the resource
    static function quad_t lane_quad(input logic [1:0] ctx, input logic [31:0] vpn, input int lane);
      quad_t quad;
      quad = page_quad(ctx, vpn);
      for (int p = 0; p < lane; p++) begin
        set_probe(quad, p, 0, 1, 0);
      end
      return quad;
    endfunction

    // four pages of two rows, one in each bank and each on a leaf beat of its own
    static function quad_t beat_quad(input logic [1:0] ctx, input logic [31:0] first_page);
      quad_t quad;
      quad = make_quad('{ctx: ctx, base: first_page, width_log2: 4'd2, height_log2: 4'd1, tail_level: 4'd15});
      set_probe(quad, 0, 0, 0, 0);
      set_probe(quad, 1, 0, 0, 1);
      set_probe(quad, 2, 0, 3, 0);
      set_probe(quad, 3, 0, 3, 1);
      return quad;
    endfunction

    static task wait_translation(input int s, input logic [1:0] ctx, input logic [31:0] vpn, input int limit,
                                 output longint unsigned at);
      logic [23:0] ppn;
      int          waited;
      ppn = default_ppn(ctx, vpn);
      waited = 0;
      while (!(xlat_valid[s] && xlat_status[s][1:0] == ST_OK && xlat_ppn[s][23:0] == ppn)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("slice %0d: page %08h of context %0d was not translated", s, vpn, ctx));
          break;
        end
      end
      at = cycle;
    endtask

    static task wait_taken(input int s, input logic [1:0] ctx, input logic [31:0] vpn, input int limit,
                           output longint unsigned at);
      int waited;
      waited = 0;
      while (!(quad_valid[s] && quad_ready[s] && quad_ctx[s] == ctx && quad_base[s] == vpn)) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("slice %0d: no quad on page %08h of context %0d was taken", s, vpn, ctx));
          break;
        end
      end
      at = cycle;
    endtask

    // Quads on the target reach RESOLVE, six cycles after they are taken, in the cycles after its
    // fill while the fill waits in the queue behind another install, so they must take its result
    // and send no miss. An idle slice waiting on the same page returns it at least two cycles
    // after the fill, which bounds the fill's cycle. Nine installs a round move the target through
    // every queue entry, and the last eight rounds use the complement of each key.
    static task fill_queue_bypass(input int s, input int idle);
      logic [31:0]     hit_region;
      logic [31:0]     filler_region;
      logic [33:0]     key;
      logic [1:0]      ctx;
      logic [31:0]     target;
      logic [31:0]     first;
      logic [31:0]     fillers [$];
      int              lead;
      int              send;
      longint unsigned released;
      longint unsigned answered;
      longint unsigned taken;

      hit_region = 32'h0680_0000;
      filler_region = 32'h0690_0000 + 32'(s) * 32'h0001_0000;
      l2_latency_min = 1;
      l2_latency_max = 1;
      l2_reorder = 0;

      // hits on row 4, which no later page uses
      for (int b = 0; b < 4; b++) begin
        map_page(2'd0, hit_region + 32'(16 + b), default_ppn(2'd0, hit_region + 32'(16 + b)), 8'h39);
      end
      push(s, row_quad(2'd0, hit_region, 4));
      quiesce(5000);
      clk_cycles(80);

      // cycles from the release of a held leaf read to the translation in an idle slice
      target = filler_region + 32'h0000_F000;
      map_page(2'd0, target, default_ppn(2'd0, target), 8'h93);
      l2_hold_beats.push_back(leaf_beat(2'd0, target));
      push(idle, page_quad(2'd0, target));
      wait_held(1, 2000);
      l2_release_beats.push_back(leaf_beat(2'd0, target));
      released = cycle;
      wait_translation(idle, 2'd0, target, 500, answered);
      lead = int'(answered - released);
      quiesce(5000);

      for (int round = 0; round < 16; round++) begin
        key = {2'(s % 4), 32'h6A3C_9000 + 32'(s) * 32'h0010_0000 + 32'(4 * (32 + round % 8) + round % 4)};
        if (round >= 8) begin
          key = ~key;
        end
        ctx = key[33:32];
        target = key[31:0];
        map_page(ctx, target, default_ppn(ctx, target), 8'h93);

        // eight pages in rows 8 to 11 and the target, with their leaf reads held
        fillers.delete();
        for (int q = 0; q < 2; q++) begin
          first = filler_region + 32'(512 * round + 32 + 8 * q);
          fillers.push_back(first);
          fillers.push_back(first + 32'd2);
          fillers.push_back(first + 32'd5);
          fillers.push_back(first + 32'd7);
          push(s, beat_quad(2'd0, first));
        end
        foreach (fillers[i]) begin
          map_page(2'd0, fillers[i], default_ppn(2'd0, fillers[i]), 8'h95);
          l2_hold_beats.push_back(leaf_beat(2'd0, fillers[i]));
        end
        l2_hold_beats.push_back(leaf_beat(ctx, target));
        push(s, lane_quad(ctx, target, 0));
        push(idle, lane_quad(ctx, target, 0));
        wait_held(9, 2000);
        for (int i = 0; i < 40; i++) begin
          push(s, row_quad(2'd0, hit_region, 4));
        end
        clk_cycles(10);

        // one filler, then the target, then the other seven, with the quads on the target taken
        // to reach RESOLVE in the four cycles after the fill
        send = (lead > 18) ? 15 : (lead < 3) ? 0 : lead - 3;
        fork
          begin
            for (int step = 0; step < 16; step++) begin
              if (step == send) begin
                for (int lane = 3; lane >= 0; lane--) begin
                  quad_queue[s].push_front(lane_quad(ctx, target, lane));
                end
              end
              if (step == 4) begin
                l2_release_beats.push_back(leaf_beat(2'd0, fillers[0]));
              end
              if (step == 5) begin
                l2_release_beats.push_back(leaf_beat(ctx, target));
                released = cycle;
              end
              if (step == 6) begin
                for (int i = 1; i < 8; i++) begin
                  l2_release_beats.push_back(leaf_beat(2'd0, fillers[i]));
                end
              end
              clk_cycles(1);
            end
          end
          wait_translation(idle, ctx, target, 500, answered);
          wait_taken(s, ctx, target, 500, taken);
        join
        if (taken + 6 < answered - 1) begin
          fail($sformatf("slice %0d round %0d: quads on page %08h reached RESOLVE %0d cycles too early to be checked",
                         s, round, target, answered - 7 - taken));
        end
        lead = int'(answered - released);
        quiesce(5000);
        expect_reads(ctx, target, 1, $sformatf("slice %0d round %0d: page taken from the fill queue", s, round));
        foreach (fillers[i]) begin
          expect_reads(2'd0, fillers[i], 1, $sformatf("slice %0d round %0d: page in the fill queue", s, round));
        end
      end
      l2_reorder = 1;
    endtask

    // walk cache

    static function logic [23:0] walk_key(input bit level2, input logic [1:0] ctx, input logic [31:0] vpn);
      return {level2, ctx, level2 ? vpn[31:11] : {vpn[31:22], 11'd0}};
    endfunction

    static function bit walk_cache_holds(input logic [23:0] key);
      foreach (walk_cache_keys[i]) begin
        if (walk_cache_keys[i] == key) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // round robin over 16 entries that only a clear empties, so the oldest key goes first
    static function void walk_cache_insert(input logic [23:0] key);
      if (walk_cache_holds(key)) begin
        return;
      end
      if (walk_cache_keys.size() == 16) begin
        void'(walk_cache_keys.pop_front());
      end
      walk_cache_keys.push_back(key);
    endfunction

    // first level that a new walk reads: 0 for level 1, 1 for level 2, 2 for the leaf
    static function int walk_start(input logic [1:0] ctx, input logic [31:0] vpn);
      if (walk_cache_holds(walk_key(1'b1, ctx, vpn))) begin
        return 2;
      end
      if (walk_cache_holds(walk_key(1'b0, ctx, vpn))) begin
        return 1;
      end
      return 0;
    endfunction

    // reads of a walk from its first level, inserting the valid directory entries that it reads
    static function int walk_finish(input logic [1:0] ctx, input logic [31:0] vpn, input int start);
      bit [39:0] table_address;
      bit [63:0] entry;
      bit [10:0] index;
      int        reads;
      table_address = {table_base[ctx], 12'd0};
      reads = 0;
      for (int level = 0; level < 3; level++) begin
        index = (level == 0) ? {1'b0, vpn[31:22]} : (level == 1) ? vpn[21:11] : vpn[10:0];
        entry = read_word(table_address + {26'd0, index, 3'd0}, 1'b0);
        if (level >= start) begin
          reads++;
          if (entry[0] && level < 2) begin
            walk_cache_insert(walk_key(level == 1, ctx, vpn));
          end
        end
        if (!entry[0]) begin
          break;
        end
        table_address = {entry[39:12], 12'd0};
      end
      return reads;
    endfunction

    static task expect_model_walk(input logic [1:0] ctx, input logic [31:0] vpn, input string what);
      int reads;
      int expected;
      expected = walk_finish(ctx, vpn, walk_start(ctx, vpn));
      reads = l2_reads;
      push(0, page_quad(ctx, vpn));
      drain(2000);
      if (l2_reads - reads != expected) begin
        fail($sformatf("%s: walk of page %08h made %0d reads, expected %0d", what, vpn, l2_reads - reads, expected));
      end
    endtask

    // Two walks that both missed a level-2 key read its entry, the second long after the first
    // inserted it. The oldest key must then still hit, since a second copy of the key would have
    // taken its entry. A round adds one key, or two or three when it needs a new level-1 key or
    // checks one, so over 32 rounds the key read twice lands in every entry counted from the clear.
    static task walk_cache_rounds();
      logic [1:0]  ctx;
      logic [31:0] region;
      logic [31:0] anchor;
      logic [31:0] first;
      logic [31:0] page;
      logic [23:0] oldest;
      bit [39:0]   address;
      bit [35:0]   beat;
      int          directories;
      int          prefixes;
      int          reads;
      int          expected;
      int          start_first;
      int          start_second;
      int          waited;
      bit          found;

      ctx = 2'd1;
      region = 32'h7400_0000;
      prefixes = 0;
      l2_latency_min = 1;
      l2_latency_max = 2;
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b1);
      walk_cache_keys.delete();
      wait_ready(8'hFF, 2000);

      // one level-1 key and fifteen level-2 keys below it
      anchor = region;
      for (int q = 0; q < 15; q++) begin
        page = anchor + 32'(q) * 32'h800;
        map_page(ctx, page, default_ppn(ctx, page), 8'h5E);
        expect_model_walk(ctx, page, "walk cache filled");
      end
      prefixes = 15;

      for (int round = 0; round < 32; round++) begin
        // the youngest level-1 key, or a new one whose walk faults at level 2 and so inserts only
        // that key
        found = 1'b0;
        foreach (walk_cache_keys[i]) begin
          if (!walk_cache_keys[i][23]) begin
            anchor = {walk_cache_keys[i][20:11], 22'd0};
            found = 1'b1;
          end
        end
        if (!found) begin
          anchor = region + 32'(round + 1) * 32'h0040_0000;
          page = anchor + 32'(prefixes) * 32'h800;
          prefixes++;
          void'(directory({table_base[ctx], 12'd0}, {1'b0, anchor[31:22]}));
          expect_model_walk(ctx, page, $sformatf("round %0d: new level-1 key", round));
        end

        // a new level-2 key read by two walks, the first held at that read
        first = anchor + 32'(prefixes) * 32'h800;
        prefixes++;
        map_page(ctx, first, default_ppn(ctx, first), 8'h5E);
        map_page(ctx, first + 32'd2, default_ppn(ctx, first + 32'd2), 8'h5E);
        start_first = walk_start(ctx, first);
        start_second = walk_start(ctx, first + 32'd2);
        expected = walk_finish(ctx, first, start_first) + walk_finish(ctx, first + 32'd2, start_second);
        address = directory({table_base[ctx], 12'd0}, {1'b0, first[31:22]}) + {26'd0, first[21:11], 3'd0};
        beat = address[39:4];
        reads = l2_reads;
        directories = l2_reads_of.exists(beat) ? int'(l2_reads_of[beat]) : 0;
        l2_hold_beats.push_back(beat);
        push(0, page_quad(ctx, first));
        push(1, page_quad(ctx, first + 32'd2));
        wait_held(1, 2000);
        waited = 0;
        while (outstanding_total() > 1 && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        clk_cycles(4);
        l2_release = 1'b1;
        drain(2000);
        if (int'(l2_reads_of[beat]) - directories != 2) begin
          fail($sformatf("round %0d: directory entry of page %08h read %0d times, so the case was not reached", round,
                         first, int'(l2_reads_of[beat]) - directories));
        end
        if (l2_reads - reads != expected) begin
          fail($sformatf("round %0d: two walks below one new level-2 key made %0d reads, expected %0d", round,
                         l2_reads - reads, expected));
        end

        // a walk on the oldest key
        oldest = walk_cache_keys[0];
        if (oldest[23]) begin
          page = {oldest[20:0], 11'd4};
        end else begin
          page = {oldest[20:11], 22'd0} + 32'(prefixes) * 32'h800;
          prefixes++;
        end
        map_page(ctx, page, default_ppn(ctx, page), 8'h5E);
        expect_model_walk(ctx, page, $sformatf("round %0d: oldest key after a key read twice", round));
      end
    endtask

    static task run_merge();
      logic [31:0] page;
      logic [31:0] neighbour;
      logic [31:0] region;
      bit [39:0]   address;
      int          first;
      int          second;

      l2_latency_min = 20;
      l2_latency_max = 30;
      start_up();

      // within a quad, within a slice and across slices: one walk
      page = fresh_page(4'b0001, 1'b1);
      for (int i = 0; i < 3; i++) begin
        push(0, page_quad(2'd0, page));
      end
      for (int s = 1; s < SLICES; s++) begin
        push(s, page_quad(2'd0, page));
      end
      quiesce(5000);
      expect_reads(2'd0, page, 1, "misses merged within and across slices");

      // one VPN in two contexts, fills in both orders
      for (int order = 0; order < 2; order++) begin
        page = fresh_page(4'b0011, 1'b1);
        first = order;
        second = 1 - order;
        l2_hold_beats.push_back(leaf_beat(2'(first), page));
        push(2, page_quad(2'(first), page));
        push(2, page_quad(2'(second), page));
        push(3, page_quad(2'(second), page));
        push(3, page_quad(2'(first), page));
        wait_held(1, 2000);
        clk_cycles(200);
        if (reads_of(2'(second), page) != 1) begin
          fail($sformatf("context %0d walk of page %08h did not finish while context %0d waited", second, page, first));
        end
        l2_release = 1'b1;
        quiesce(5000);
        expect_reads(2'(first), page, 1, "context walk");
      end

      // lookups of one page in every cycle while its fill arrives
      l2_latency_min = 8;
      l2_latency_max = 12;
      page = fresh_page(4'b0001, 1'b1);
      for (int i = 0; i < 60; i++) begin
        push(4, page_quad(2'd0, page));
      end
      quiesce(5000);
      expect_reads(2'd0, page, 1, "fill racing lookups");
      clk_cycles(80);
      for (int i = 0; i < 4; i++) begin
        push(4, page_quad(2'd0, page));
      end
      quiesce(2000);
      expect_reads(2'd0, page, 1, "page installed once by the racing fill");

      // hits on a page while a fill writes the next row of its bank
      for (int i = 0; i < 6; i++) begin
        page = fresh_page(4'b0001, 1'b1);
        neighbour = fresh_page(4'b0001, 1'b1);
        push(5, page_quad(2'd0, page));
        quiesce(5000);
        clk_cycles(80);
        for (int j = 0; j < 40; j++) begin
          push(5, page_quad(2'd0, page));
          if (j == i + 2) begin
            push(5, page_quad(2'd0, neighbour));
          end
        end
        quiesce(5000);
      end

      // a second quad on a missing page reaching RESOLVE around the cycle its fill is taken
      l2_latency_min = 4;
      l2_latency_max = 6;
      for (int offset = -4; offset <= 4; offset++) begin
        page = fresh_page(4'b0001, 1'b1);
        l2_hold_beats.push_back(leaf_beat(2'd0, page));
        push(6, page_quad(2'd0, page));
        wait_held(1, 2000);
        clk_cycles(20);
        for (int step = 0; step <= 10; step++) begin
          if (step == 5 + offset) begin
            push(6, page_quad(2'd0, page));
          end
          if (step == 5) begin
            l2_release = 1'b1;
          end
          clk_cycles(1);
        end
        quiesce(5000);
        expect_reads(2'd0, page, 1, $sformatf("second quad %0d cycles from the leaf beat", offset));
      end

      // walk cache filled to exactly 16 keys, one of them read by two walks at once
      // The second walk to read a level-2 entry must not insert its key again. A second copy would
      // make the sixteenth new key evict the level-1 entry that the last walk needs.
      note("walk cache");
      region = 32'h6000_0000;
      for (int k = 0; k < 7; k++) begin
        map_page(2'd3, region + 32'(k) * 32'h0040_0000, default_ppn(2'd3, region + 32'(k) * 32'h0040_0000), 8'h4B);
      end
      map_page(2'd3, region + 32'h2, default_ppn(2'd3, region + 32'h2), 8'h4B);
      map_page(2'd3, region + 32'h800, default_ppn(2'd3, region + 32'h800), 8'h4B);
      map_page(2'd3, region + 32'h1000, default_ppn(2'd3, region + 32'h1000), 8'h4B);
      map_page(2'd3, region + 32'h1004, default_ppn(2'd3, region + 32'h1004), 8'h4B);
      map_page(2'd3, region + 32'h1800, default_ppn(2'd3, region + 32'h1800), 8'h4B);
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b1);
      wait_ready(8'hFF, 2000);
      expect_walk(2'd3, region, 3, "walk cache empty");
      expect_walk(2'd3, region + 32'h2, 1, "level-2 entry cached");
      expect_walk(2'd3, region + 32'h800, 2, "level-1 entry cached");
      page = region + 32'h1000;
      address = directory({table_base[3], 12'd0}, {1'b0, page[31:22]}) + {26'd0, page[21:11], 3'd0};
      l2_hold_beats.push_back(address[39:4]);
      push(0, page_quad(2'd3, page));
      push(1, page_quad(2'd3, region + 32'h1004));
      wait_held(1, 2000);
      clk_cycles(150);
      l2_release = 1'b1;
      quiesce(5000);
      for (int k = 1; k < 7; k++) begin
        expect_walk(2'd3, region + 32'(k) * 32'h0040_0000, 3, "new level-1 prefix");
      end
      expect_walk(2'd3, region + 32'h1800, 2, "level-1 entry kept with 16 keys held");
      walk_cache_rounds();

      // lookups meeting their page's fill in every fill-queue entry of every slice
      note("fill queue bypass");
      for (int s = 0; s < SLICES; s++) begin
        fill_queue_bypass(s, (s + 1) % SLICES);
      end

      // shared resources across slices and contexts
      l2_latency_min = 2;
      l2_latency_max = 30;
      random_traffic(8'hFF, 120);
      quiesce(30000);
    endtask

    // one held walk ends while new quads on a page reach RESOLVE, one per cycle, around its fill
    static task race_for_entry(input int slice, input logic [1:0] ctx, input logic [31:0] released, input logic [31:0] page);
      for (int step = 0; step < 16; step++) begin
        if (step >= 3 && step < 11) begin
          push(slice, page_quad(ctx, page));
        end
        if (step == 8) begin
          l2_release_beats.push_back(leaf_beat(ctx, released));
        end
        clk_cycles(1);
      end
    endtask

    // Two quads on one page park behind a full miss table of held walks. One entry is then
    // freed, the first retry takes it for the page, and the second must join that entry, so the
    // page is walked once. A probe left parked would allocate again after the page's fill. The
    // table fills in lane order from empty, so the freed entry is the one that held page number
    // entry of the sixteen.
    static task parked_pair(input int s, input int entry);
      logic [31:0] region;
      logic [31:0] target;
      logic [31:0] held_pages [$];
      int          waited;

      region = 32'h7C00_0000 + 32'(2 * s + entry % 2) * 32'h800;
      target = region + 32'h100;
      l2_latency_min = 1;
      l2_latency_max = 2;

      // the level-2 key in the walk cache, so that every walk below reads only its leaf
      map_page(2'd2, region, default_ppn(2'd2, region), 8'h6D);
      map_page(2'd2, target, default_ppn(2'd2, target), 8'h6D);
      push(s, page_quad(2'd2, region));
      quiesce(5000);

      held_pages.delete();
      for (int q = 0; q < 4; q++) begin
        held_pages.push_back(region + 32'(8 + 8 * q));
        held_pages.push_back(region + 32'(10 + 8 * q));
        held_pages.push_back(region + 32'(13 + 8 * q));
        held_pages.push_back(region + 32'(15 + 8 * q));
      end
      foreach (held_pages[i]) begin
        map_page(2'd2, held_pages[i], default_ppn(2'd2, held_pages[i]), 8'h6D);
      end
      l2_hold_all = 1'b1;
      for (int q = 0; q < 4; q++) begin
        push(s, beat_quad(2'd2, region + 32'(8 + 8 * q)));
      end
      wait_held(16, 3000);
      push(s, page_quad(2'd2, target));
      push(s, page_quad(2'd2, target));
      clk_cycles(60);
      expect_reads(2'd2, target, 0, $sformatf("slice %0d entry %0d: page parked twice behind a full miss table", s,
                                              entry));

      // one entry freed, then the page's walk ended while the other fifteen stay held
      l2_release_beats.push_back(leaf_beat(2'd2, held_pages[entry]));
      waited = 0;
      while (reads_of(2'd2, target) == 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      clk_cycles(30);
      l2_release_beats.push_back(leaf_beat(2'd2, target));
      clk_cycles(60);
      expect_reads(2'd2, target, 1, $sformatf("slice %0d entry %0d: page of two parked quads after one entry was freed",
                                              s, entry));
      l2_hold_all = 1'b0;
      l2_release = 1'b1;
      quiesce(5000);
      expect_reads(2'd2, target, 1, $sformatf("slice %0d entry %0d: page of two parked quads", s, entry));
    endtask

    static task run_full();
      logic [31:0] page;
      quad_t       quad;
      quad_t       parked [$];
      logic [31:0] held_pages [$];
      logic [31:0] target;
      int          reads;
      int          accepted_before;

      l2_latency_min = 5;
      l2_latency_max = 15;
      start_up();

      // no credits: the walker takes no request while disabled
      ring_write(0, REG_CONTROL, 32'd0);
      clk_cycles(40);
      reads = l2_reads;
      for (int i = 0; i < 6; i++) begin
        push(0, fresh_group_quad(2'd0, page));
      end
      clk_cycles(400);
      if (l2_reads != reads) begin
        fail($sformatf("walker read the L2 %0d times while disabled", l2_reads - reads));
      end
      ring_write(0, REG_CONTROL, 32'd1);
      quiesce(5000);

      // a full miss table and a full replay buffer while hits pass
      warm_hot(8'h02);
      quiesce(5000);
      clk_cycles(80);
      l2_hold_all = 1'b1;
      for (int i = 0; i < 6; i++) begin
        push(1, fresh_group_quad(2'd1, page));
        for (int j = 0; j < 4; j++) begin
          push(1, hot_quad(1, j));
        end
      end
      for (int i = 0; i < 30; i++) begin
        push(1, fresh_group_quad(2'd1, page));
      end
      clk_cycles(600);
      accepted_before = accepted[1];
      clk_cycles(200);
      if (accepted[1] != accepted_before || quad_ready[1]) begin
        fail("slice 1 kept accepting quads with its replay buffer full");
      end
      if (outstanding[1] < 12 || outstanding[1] > 24) begin
        fail($sformatf("slice 1 stopped with %0d quads waiting, outside the replay depth of 12 to 24", outstanding[1]));
      end
      note($sformatf("replay buffer full at %0d quads", outstanding[1]));
      l2_hold_all = 1'b0;
      l2_release = 1'b1;
      quiesce(20000);

      // conflicting and single misses fill the replay buffer while a quad is offered every cycle
      note("replay buffer filled by conflicting and single misses");
      l2_hold_all = 1'b1;
      for (int i = 0; i < 30; i++) begin
        case (i % 3)
          0: push(1, conflict_quad(2'd1, 2 + (i / 3) % 3));
          1: push(1, page_quad(2'd1, fresh_page(4'b0010, 1'b1)));
          default: push(1, hot_quad(1, i));
        endcase
      end
      clk_cycles(600);
      if (quad_ready[1] || quad_queue[1].size() == 0) begin
        fail("slice 1 did not stop taking quads with its replay buffer full of misses");
      end
      l2_hold_all = 1'b0;
      l2_release = 1'b1;
      quiesce(20000);
      clk_cycles(80);
      hit_latency_strict = 1'b1;
      hot_traffic(8'h02, 64);
      quiesce(5000);
      hit_latency_strict = 1'b0;

      // a burst of misses in every slice, then hits on the same pages
      note("burst of misses");
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b1);
      warm_hot(8'hFF, 1'b0);
      quiesce(20000);
      hot_traffic(8'hFF, 400);
      quiesce(20000);

      // parked probes retried on pages that another slice's fill installs
      l2_hold_all = 1'b1;
      for (int i = 0; i < 5; i++) begin
        quad = fresh_group_quad(2'd2, page);
        push(2, quad);
        parked.push_back(quad);
      end
      clk_cycles(100);
      push(3, parked[4]);
      push(3, parked[3]);
      clk_cycles(300);
      l2_hold_all = 1'b0;
      l2_release = 1'b1;
      for (int i = 0; i < 3; i++) begin
        push(2, parked[4]);
        push(3, parked[4]);
      end
      quiesce(20000);
      clk_cycles(80);
      for (int i = 0; i < 5; i++) begin
        push(2, parked[i]);
        push(3, parked[i]);
      end
      quiesce(5000);

      // A page parks behind a full miss table, after five other pages. When one walk ends, new
      // quads on the page race the retry lane for the freed entry. Reads then take one cycle, so
      // the page's entry is answered before every parked probe on it has retried, and those
      // allocate again through the retry lane after the page was installed. The page is then
      // moved with no invalidate: an install from the retry lane would leave both versions in one
      // set, and a hit would return neither.
      note("retry lane racing a new quad for a freed entry");
      push(2, page_quad(2'd2, fresh_page(4'b0100, 1'b1)));
      quiesce(5000);
      l2_hold_all = 1'b1;
      held_pages.delete();
      for (int i = 0; i < 4; i++) begin
        push(2, spread_quad(2'd2, page));
        held_pages.push_back(page);
        held_pages.push_back(page + 32'd2);
        held_pages.push_back(page + 32'd5);
        held_pages.push_back(page + 32'd7);
      end
      wait_held(16, 3000);
      foreach (held_pages[i]) begin
        expect_reads(2'd2, held_pages[i], 1, "leaf-only walk behind the walk cache");
      end
      for (int i = 0; i < 5; i++) begin
        push(2, page_quad(2'd2, fresh_page(4'b0100, 1'b1)));
      end
      target = fresh_page(4'b0000, 1'b0);
      map_page(2'd2, target, 24'h123456, 8'h5C);
      push(2, page_quad(2'd2, target));
      clk_cycles(60);
      expect_reads(2'd2, target, 0, "page parked behind a full miss table");
      l2_hold_all = 1'b0;
      l2_latency_min = 1;
      l2_latency_max = 1;
      race_for_entry(2, 2'd2, held_pages[0], target);
      clk_cycles(150);
      open_window();
      remap(2'd2, target, 24'h0F0F0F);
      u_scoreboard.loosen_outstanding();
      l2_release = 1'b1;
      quiesce(20000);
      note($sformatf("parked page walked %0d times", reads_of(2'd2, target)));
      clk_cycles(80);
      for (int i = 0; i < 4; i++) begin
        push(2, page_quad(2'd2, target));
      end
      quiesce(5000);
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b1);
      push(2, page_quad(2'd2, target));
      quiesce(5000);
      clk_cycles(80);
      for (int i = 0; i < 4; i++) begin
        push(2, page_quad(2'd2, target));
      end
      quiesce(5000);

      // each miss-table entry in one slice, two entries a slice
      note("two quads parked on one page");
      for (int s = 0; s < SLICES; s++) begin
        parked_pair(s, 2 * s);
        parked_pair(s, 2 * s + 1);
      end
    endtask

    static task run_invalidate();
      logic [31:0] page;
      logic [31:0] vpn;
      logic [27:0] fresh_base;

      l2_latency_min = 8;
      l2_latency_max = 40;
      start_up();

      // remapped pages and a moved leaf table, with walks in flight
      note("invalidate with walks in flight");
      random_traffic(8'hFF, 60);
      clk_cycles(300);
      open_window();
      for (int i = 0; i < 40; i++) begin
        vpn = resources[0].base + $urandom_range(int'(resource_pages(resources[0])) - 1, 0);
        remap(2'd0, vpn, 24'h55AA55);
      end
      move_leaf_table(2'd2, resources[2].base, 24'h00F00F);
      random_traffic(8'hFF, 20);
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b1);
      random_traffic(8'hFF, 60);
      quiesce(30000);

      // a table-base write with walks in flight
      note("table-base write with walks in flight");
      random_traffic(8'hFF, 60);
      clk_cycles(300);
      open_window();
      fresh_base = allocate_table() >> 12;
      begin
        logic [27:0] current;
        current = table_base[1];
        table_base[1] = fresh_base;
        map_resource_flipped(resources[1], 24'h0F0F0F);
        map_resource_flipped(resources[5], 24'h0F0F0F);
        map_resource_flipped(hot[1], 24'h0F0F0F);
      end
      broadcast_change(REG_TABLE_BASE + 1, {4'd0, fresh_base}, 1'b1);
      random_traffic(8'hFF, 60);
      quiesce(30000);

      // a stale walk still running after a slice's sweep has ended
      note("stale walk after the sweep");
      page = fresh_page(4'b0001, 1'b1);
      l2_hold_beats.push_back(leaf_beat(2'd0, page));
      push(0, page_quad(2'd0, page));
      wait_held(1, 3000);
      open_window();
      remap(2'd0, page, 24'h123456);
      broadcast_watched(REG_INVALIDATE, 32'd0, 8'h01, 128 + SWEEP_SLACK);
      wait_guarantee();
      close_window();
      u_scoreboard.sweep_all();
      push(1, page_quad(2'd0, page));

      // slice 0's request went out again when it acted, so a new walk answers its quad
      wait_slice_done(1, 3000);
      wait_slice_done(0, 3000);
      if (l2_held == 0) begin
        fail("the stale walk ended before the new one, so the case was not reached");
      end
      l2_release = 1'b1;
      quiesce(5000);
      push(0, page_quad(2'd0, page));
      push(1, page_quad(2'd0, page));
      quiesce(5000);

      // One walk shared by two slices ends around the packet. Slices 0 and 1 lower quad_ready about
      // 66 cycles after its first beat entered ring_in, and the top acts one ring_clk cycle earlier.
      note("stale walk ending as the packet crosses the nodes");
      for (int point = 0; point < 12; point++) begin
        page = fresh_page(4'b0001, 1'b1);
        l2_hold_beats.push_back(leaf_beat(2'd0, page));
        push(0, page_quad(2'd0, page));
        wait_held(1, 3000);
        push(1, page_quad(2'd0, page));
        clk_cycles(60);
        expect_reads(2'd0, page, 1, "one walk for two slices");
        open_window();
        remap(2'd0, page, 24'h0C30C3);
        fork
          broadcast_watched(REG_INVALIDATE, 32'd0, 8'h03, 128 + walk_cycles());
          begin
            packet_entered();
            clk_cycles(39 + 3 * point);
            l2_release = 1'b1;
            note("held leaf beat released");
          end
        join
        wait_slice_done(0, 3000);
        wait_slice_done(1, 3000);
        wait_guarantee();
        close_window();
        u_scoreboard.sweep_all();
        push(0, page_quad(2'd0, page));
        push(1, page_quad(2'd0, page));
        quiesce(5000);
      end

      // A stale walk holds its read across two packets, and slice 1 takes a quad between them,
      // after the first packet's guarantee. The second spacing puts slice 1's entry ahead of the
      // second packet.
      note("stale walk across two packets");
      for (int point = 0; point < 2; point++) begin
        real guarantee_ns;
        int  taken;
        page = fresh_page(4'b0001, 1'b1);
        repeat (3) l2_hold_beats.push_back(leaf_beat(2'd0, page));
        push(0, page_quad(2'd0, page));
        wait_held(1, 3000);
        open_window();
        remap(2'd0, page, 24'h2D2D2D);
        broadcast_change(REG_INVALIDATE, 32'd0, 1'b0);
        guarantee_ns = u_ring.last_out_ns + 34.0 * ring_period_ns;
        fork
          begin
            wait_ready(8'h02, 2000);
            ring_cycles(16 + 8 * point);
            fork
              broadcast_change(REG_INVALIDATE, 32'd0, 1'b0);
              begin
                packet_entered();
                note("second packet entered ring_in");
              end
            join
          end
          begin
            while ($realtime < guarantee_ns) begin
              @(posedge clk);
            end
            close_window();
            u_scoreboard.sweep_all();
            taken = accepted[1];
            push(1, page_quad(2'd0, page));
            wait_accepted(1, taken, 3000);
            note($sformatf("slice 1 took its quad, quad_ready now %0b", quad_ready[1]));
          end
        join
        clk_cycles(100);
        l2_hold_beats.delete();
        l2_release = 1'b1;
        wait_guarantee();
        u_scoreboard.sweep_all();
        quiesce(5000);
      end

      // a fault, then the page mapped with no invalidate
      note("fault, then mapped");
      page = fresh_page(4'b0000, 1'b0);
      push(3, page_quad(2'd0, page));
      push(4, page_quad(2'd0, page));
      quiesce(5000);
      map_page(2'd0, page, default_ppn(2'd0, page), 8'h42);
      push(3, page_quad(2'd0, page));
      push(4, page_quad(2'd0, page));
      quiesce(5000);

      // a base write between an invalidate and traffic
      note("base write between invalidate and traffic");
      open_window();
      fresh_base = allocate_table() >> 12;
      table_base[3] = fresh_base;
      map_resource_flipped(resources[3], 24'h3C3C3C);
      map_resource_flipped(resources[7], 24'h3C3C3C);
      map_resource_flipped(hot[3], 24'h3C3C3C);
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b0);
      broadcast_change(REG_TABLE_BASE + 3, {4'd0, fresh_base}, 1'b1);
      random_traffic(8'hFF, 60);
      quiesce(30000);
    endtask

    static task run_axi();
      resource_t errored [4];
      logic [31:0] vpn;
      bit [39:0] address;

      l2_latency_min = 1;
      l2_latency_max = 80;
      l2_arready_percent = 50;
      errored[0] = '{ctx: 2'd2, base: 32'h0C00_0000, width_log2: 4'd3, height_log2: 4'd3, tail_level: 4'd2};
      errored[1] = '{ctx: 2'd2, base: 32'h0D00_0000, width_log2: 4'd3, height_log2: 4'd3, tail_level: 4'd2};
      errored[2] = '{ctx: 2'd2, base: 32'h0E00_0000, width_log2: 4'd3, height_log2: 4'd3, tail_level: 4'd2};
      errored[3] = '{ctx: 2'd3, base: 32'h0F00_0000, width_log2: 4'd3, height_log2: 4'd3, tail_level: 4'd2};
      start_up();
      for (int r = 0; r < 4; r++) begin
        map_resource(errored[r], 0);
      end

      // SLVERR on a level-1 beat, DECERR on a level-2 beat, RLAST low and SLVERR on leaf beats
      address = {table_base[2], 12'd0} + {27'd0, errored[0].base[31:22], 3'd0};
      beat_flags[address[39:4]] = 3'b001;
      address = directory({table_base[2], 12'd0}, {1'b0, errored[1].base[31:22]}) + {26'd0, errored[1].base[21:11], 3'd0};
      beat_flags[address[39:4]] = 3'b010;
      for (int i = 0; i < int'(resource_pages(errored[2])); i += 5) begin
        beat_flags[leaf_beat(2'd2, errored[2].base + i)] = 3'b100;
      end
      for (int i = 0; i < int'(resource_pages(errored[3])); i += 3) begin
        beat_flags[leaf_beat(2'd3, errored[3].base + i)] = 3'b001;
      end

      for (int i = 0; i < 80; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (i % 2 == 0) begin
            push(s, random_quad(errored[(i / 2 + s) % 4]));
          end else begin
            push(s, mixed_quad(i + s));
          end
        end
        if (i == 40) begin
          l2_spurious_request = 2;
        end
      end
      quiesce(40000);
      if (l2_spurious_sent == 0) begin
        fail("no unexpected R beat was sent");
      end
      ring_expect(0, REG_STATUS, 32'h4, 32'h4, "STATUS after an R beat with no read outstanding");
      ring_write(0, REG_STATUS, 32'h4);
      ring_expect(0, REG_STATUS, 32'h4, 32'h0, "STATUS after write 1 to clear");
      spurious_expected = 1'b1;

      // errors are not cached: clearing them needs no invalidate
      for (int i = 0; i < int'(resource_pages(errored[3])); i += 3) begin
        beat_flags.delete(leaf_beat(2'd3, errored[3].base + i));
      end
      for (int i = 0; i < 30; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          push(s, random_quad(errored[3]));
        end
      end
      quiesce(20000);
    endtask

    // after ring_rst_n the bases read zero in the clk domain until written again
    static task ring_reset_tables();
      bit [27:0] kept [4];
      kept = table_base;
      open_window();
      table_base = '{default: '0};
      u_scoreboard.loosen_outstanding();
      table_base = kept;
    endtask

    static task run_reset();
      logic [31:0] result;
      logic [31:0] page [SLICES];
      int          delay;
      int          value;
      int          enabled;
      bit          returned;
      logic [7:0]  hop_out;
      logic [7:0]  control_out;
      logic [31:0] data_out;

      l2_latency_min = 3;
      l2_latency_max = 30;
      start_up();

      // rst_n alone in mid-traffic keeps the configuration
      for (int round = 0; round < 2; round++) begin
        random_traffic(8'hFF, 60);
        clk_cycles(int'($urandom_range(400, 100)));
        pulse_rst_n(64);
        wait_ready(8'hFF, 600);
        quiesce(30000);
      end
      // The fill queue moved by one install before the reset must start from its first entry after
      // it, so a page walked after the reset is cached and hits in 7 cycles.
      broadcast_change(REG_INVALIDATE, 32'd0, 1'b1);
      wait_ready(8'hFF, 2000);
      for (int pass = 0; pass < 2; pass++) begin
        for (int s = 0; s < SLICES; s++) begin
          page[s] = fresh_page(4'b1111, 1'b1);
          push(s, page_quad(2'(s % 4), page[s]));
        end
        quiesce(5000);
        if (pass == 0) begin
          pulse_rst_n(64);
          wait_ready(8'hFF, 600);
        end
      end
      clk_cycles(80);
      hit_latency_strict = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        push(s, page_quad(2'(s % 4), page[s]));
      end
      quiesce(3000);
      hit_latency_strict = 1'b0;

      ring_expect(0, REG_STATUS, 32'h1, 32'h1, "top STATUS after rst_n");
      ring_expect(3, REG_STATUS, 32'h1, 32'h1, "slice 2 STATUS after rst_n");
      ring_write(0, REG_STATUS, 32'h1);
      ring_expect(0, REG_STATUS, 32'h1, 32'h0, "top STATUS cleared");
      ring_expect(0, REG_TABLE_BASE + 2, 32'h0FFF_FFFF, {4'd0, table_base[2]}, "table base kept through rst_n");

      // ring_rst_n alone in mid-traffic, a packet in flight, and a read in the first cycle after it
      random_traffic(8'hFF, 40);
      clk_cycles(int'($urandom_range(300, 50)));
      u_ring.received.delete();
      u_ring.send(8'd5, {2'(OP_READ), 2'b00, 4'(REG_CONTROL)}, 32'd0);
      pulse_ring_rst_n(8);
      ring_reset_tables();
      ring_cycles(5);
      u_ring.received.delete();
      ring_access(0, OP_READ, REG_CONTROL, 32'd0, ST_DONE, result);
      if (result != 32'd0) begin
        fail($sformatf("walker enable reads %0h after ring_rst_n", result));
      end
      ring_cycles(30);
      for (int s = 0; s < SLICES; s++) begin
        ready_low_hold[s] = 1'b1;
      end
      clk_cycles(300);
      for (int s = 0; s < SLICES; s++) begin
        ready_low_hold[s] = 1'b0;
      end
      configure(1'b1, 8'hFF);
      wait_ready(8'hFF, 2000);
      quiesce(30000);

      // both resets together at their minimum lengths, from a random point of traffic
      random_traffic(8'hFF, 40);
      clk_cycles(int'($urandom_range(500, 20)));
      fork
        pulse_rst_n(64);
        pulse_ring_rst_n(8);
      join
      ring_reset_tables();
      ring_cycles(8);
      configure(1'b1, 8'hFF);
      wait_ready(8'hFF, 2000);
      random_traffic(8'hFF, 20);
      quiesce(30000);

      // rst_n swept over the crossing of a slice enable into clk
      enabled = 1;
      for (int point = 0; point < 24; point++) begin
        value = point % 2;
        delay = (point < 12) ? 95 + point : 107 + 6 * (point - 12);
        u_ring.received.delete();
        command_spacing(4, OP_WRITE);
        note_command(4, OP_WRITE);
        fork
          u_ring.send(8'd4, {2'(OP_WRITE), 2'b00, 4'(REG_CONTROL)}, value);
          begin
            clk_cycles(delay);
            pulse_rst_n(64);
          end
        join
        u_ring.receive(returned, hop_out, control_out, data_out);
        if (returned && control_out[5:4] == 2'(ST_DONE)) begin
          enabled = value;
        end else if (!returned || control_out[5:4] != 2'(ST_REJECTED)) begin
          fail($sformatf("sweep point %0d: enable write returned %0b st %0d", point, returned, control_out[5:4]));
        end
        clk_cycles(140);
        ring_expect(4, REG_CONTROL, 32'h1, enabled, "slice 3 enable after the reset sweep point");
        if (enabled != 0) begin
          wait_ready(8'h08, 600);
          push(3, hot_quad(3, point));
          push(4, hot_quad(4, point));
          quiesce(3000);
        end else begin
          ready_low_hold[3] = 1'b1;
          push(4, hot_quad(4, point));
          quiesce(3000);
          ready_low_hold[3] = 1'b0;
        end
      end
      ring_write(4, REG_CONTROL, 32'd1);
      wait_ready(8'h08, 600);

      // ring_rst_n swept over the crossing of a configuration write
      for (int point = 0; point < 3; point++) begin
        u_ring.received.delete();
        command_spacing(6, OP_WRITE);
        note_command(6, OP_WRITE);
        fork
          u_ring.send(8'd6, {2'(OP_WRITE), 2'b00, 4'(REG_CONTROL)}, 32'd0);
          begin
            ring_cycles(10 + point);
            pulse_ring_rst_n(8);
          end
        join
        ring_reset_tables();
        ring_cycles(8);
        u_ring.received.delete();
        ring_expect(6, REG_CONTROL, 32'h1, 32'h0, "slice 5 enable after ring_rst_n");
        configure(1'b1, 8'hFF);
        wait_ready(8'hFF, 2000);
        push(5, hot_quad(5, point));
        quiesce(3000);
      end
    endtask

    static task run_ring();
      logic [31:0] result;
      bit          returned;
      logic [7:0]  hop_out;
      logic [7:0]  control_out;
      logic [31:0] data_out;

      start_up();
      random_traffic(8'hFF, 40);

      // reads
      ring_expect(0, REG_CONTROL, 32'h1, 32'h1, "walker enable");
      for (int c = 0; c < 4; c++) begin
        ring_expect(0, REG_TABLE_BASE + c, 32'hFFFF_FFFF, {4'd0, table_base[c]}, "table base");
      end
      for (int k = 0; k < SLICES; k++) begin
        ring_expect(1 + k, REG_CONTROL, 32'h1, 32'h1, "slice enable");
        ring_expect(1 + k, REG_BIST_CONTROL, 32'hFFFF_FFFF, 32'h0, "BIST_CONTROL reads 0");
        ring_expect(1 + k, REG_BIST_RESULT, 32'h1, 32'h0, "BIST idle");
      end

      // a slice disabled and enabled again
      ring_write(6, REG_CONTROL, 32'd0);
      clk_cycles(60);
      ready_low_hold[5] = 1'b1;
      push(5, hot_quad(5, 0));
      clk_cycles(300);
      ready_low_hold[5] = 1'b0;
      ring_write(6, REG_CONTROL, 32'd1);
      quiesce(20000);

      // broadcast to a register outside 0x4-0x8 and reserved op, unknown registers
      ring_access(0, OP_BROADCAST, REG_BIST_CONTROL, 32'd1, ST_REJECTED, result);
      ring_access(2, OP_RESERVED, REG_CONTROL, 32'd0, ST_REJECTED, result);
      ring_access(2, OP_READ, 4'hB, 32'h1234_5678, ST_DONE, result);
      if (result != 32'd0) begin
        fail($sformatf("unknown slice register reads %0h", result));
      end
      ring_access(0, OP_READ, 4'h3, 32'h1234_5678, ST_DONE, result);
      if (result != 32'd0) begin
        fail($sformatf("unknown top register reads %0h", result));
      end
      ring_access(2, OP_WRITE, 4'hC, 32'd1, ST_REJECTED, result);
      ring_access(0, OP_WRITE, 4'h2, 32'd1, ST_REJECTED, result);

      // a hop count past the last node is acted on by none
      ring_access(20, OP_WRITE, REG_CONTROL, 32'd0, ST_NONE, result);
      ring_expect(0, REG_CONTROL, 32'h1, 32'h1, "walker enable after a packet for no node");

      // spacing: a second command within 16 ring cycles is rejected
      command_spacing(3, OP_BROADCAST);
      u_ring.received.delete();
      u_ring.send(8'd3, {2'(OP_WRITE), 2'b00, 4'(REG_CONTROL)}, 32'd1);
      u_ring.send(8'd3, {2'(OP_WRITE), 2'b00, 4'(REG_CONTROL)}, 32'd1);
      note_command(3, OP_WRITE);
      u_ring.receive(returned, hop_out, control_out, data_out);
      if (!returned || control_out[5:4] != 2'(ST_DONE)) begin
        fail("first of two close commands was not done");
      end
      u_ring.receive(returned, hop_out, control_out, data_out);
      if (!returned || control_out[5:4] != 2'(ST_REJECTED)) begin
        fail("second of two close commands was not rejected");
      end
      ring_expect(3, REG_STATUS, 32'h2, 32'h2, "spacing rejection in STATUS");
      ring_write(3, REG_STATUS, 32'h2);
      ring_expect(3, REG_STATUS, 32'h2, 32'h0, "spacing rejection cleared");

      // a broadcast rejected by one node stays rejected
      command_spacing(0, OP_BROADCAST);
      u_ring.received.delete();
      u_ring.send(8'd5, {2'(OP_WRITE), 2'b00, 4'(REG_CONTROL)}, 32'd1);
      u_scoreboard.sweep_all();
      u_ring.send(8'd0, {2'(OP_BROADCAST), 2'b00, 4'(REG_INVALIDATE)}, 32'd0);
      note_command(0, OP_BROADCAST);
      u_ring.receive(returned, hop_out, control_out, data_out);
      u_ring.receive(returned, hop_out, control_out, data_out);
      if (!returned || control_out[5:4] != 2'(ST_REJECTED)) begin
        fail("a broadcast rejected by slice 4 did not return rejected");
      end
      wait_guarantee();
      u_scoreboard.sweep_all();
      ring_write(5, REG_STATUS, 32'h3);

      // a command while the clk domain is in reset is rejected
      quiesce(20000);
      set_rst_n(1'b0);
      clk_cycles(40);
      ring_access(5, OP_WRITE, REG_CONTROL, 32'd0, ST_REJECTED, result);
      clk_cycles(30);
      set_rst_n(1'b1);
      ring_expect(5, REG_STATUS, 32'h1, 32'h1, "slice 4 STATUS after a command in reset");
      ring_expect(5, REG_CONTROL, 32'h1, 32'h1, "slice 4 enable kept after a rejected write");
      wait_ready(8'hFF, 2000);
      random_traffic(8'hFF, 30);
      quiesce(20000);
    endtask

    static task bist_start(input bit [7:0] slices);
      bit          returned;
      logic [7:0]  hop_out;
      logic [7:0]  control_out;
      logic [31:0] data_out;
      int          count;
      command_spacing(0, OP_BROADCAST);
      u_ring.received.delete();
      count = 0;
      for (int k = 0; k < SLICES; k++) begin
        if (slices[k]) begin
          bist_command_cycle[k] = cycle;
          note_command(1 + k, OP_WRITE);
          u_ring.send(8'(1 + k), {2'(OP_WRITE), 2'b00, 4'(REG_BIST_CONTROL)}, 32'd1);
          count++;
        end
      end
      for (int i = 0; i < count; i++) begin
        u_ring.receive(returned, hop_out, control_out, data_out);
        if (!returned || control_out[5:4] != 2'(ST_DONE)) begin
          fail("BIST start was not done");
        end
      end
    endtask

    // March FD takes 2 x 35 x 128 cycles, and it cannot start before its command was sent
    static task bist_running(input bit [7:0] slices);
      for (int s = 0; s < SLICES; s++) begin
        if (slices[s]) begin
          ready_low_until[s] = bist_command_cycle[s] + 2 * 35 * 128;
        end
      end
    endtask

    static task bist_wait(input bit [7:0] slices, input int limit);
      logic [31:0] result;
      bit [7:0]    pending;
      int          waited;
      pending = slices;
      waited = 0;
      while (pending != 0) begin
        clk_cycles(400);
        waited += 400;
        for (int k = 0; k < SLICES; k++) begin
          if (pending[k]) begin
            ring_read(1 + k, REG_BIST_RESULT, result);
            if (result[1]) begin
              pending[k] = 1'b0;
            end
          end
        end
        if (waited > limit) begin
          fail($sformatf("BIST did not finish in slices %b", pending));
          return;
        end
      end
    endtask

    static task bist_check(input int k, input bit pass, input logic [7:0] fail_mask, input int row, input int macro);
      logic [31:0] result;
      ring_read(1 + k, REG_BIST_RESULT, result);
      if (result[0] || !result[1] || result[2] != pass || result[3] || result[11:4] != fail_mask ||
          (!pass && (int'(result[18:12]) != row || int'(result[21:19]) != macro))) begin
        fail($sformatf("slice %0d BIST_RESULT %08h: busy %0b done %0b pass %0b aborted %0b fail %02h row %0d macro %0d",
                       k, result, result[0], result[1], result[2], result[3], result[11:4], result[18:12], result[21:19]));
      end
    endtask

    static task run_bist();
      logic [31:0] result;

      l2_latency_min = 20;
      l2_latency_max = 60;
      start_up();

      // started with misses in flight: each slice waits until idle
      random_traffic(8'hFF, 20);
      clk_cycles(100);
      // quads still queued are taken after BIST, in the first cycles that quad_ready allows
      bist_start(8'hFF);
      bist_running(8'hFF);
      u_scoreboard.sweep_all();
      bist_wait(8'hFF, 14000);
      for (int k = 0; k < SLICES; k++) begin
        bist_check(k, 1'b1, 8'h00, 0, 0);
      end

      // traffic after BIST finds every row invalid
      wait_ready(8'hFF, 400);
      l2_latency_min = 2;
      l2_latency_max = 20;
      random_traffic(8'hFF, 40);
      quiesce(20000);

      // aborted over the ring
      bist_start(8'h20);
      ready_low_hold[5] = 1'b1;
      clk_cycles(1500);
      ring_write(6, REG_BIST_CONTROL, 32'd2);
      // the abort acted as the packet passed slice 5, and its sweep keeps quad_ready low a while longer
      ready_low_hold[5] = 1'b0;
      ready_low_until[5] = cycle + 64;
      clk_cycles(200);
      ring_read(6, REG_BIST_RESULT, result);
      if (result[0] || !result[3]) begin
        fail($sformatf("slice 5 BIST_RESULT %08h after abort", result));
      end
      u_scoreboard.sweep(5);
      wait_ready(8'h20, 400);
      random_traffic(8'h20, 30);
      quiesce(20000);

      // aborted by rst_n
      bist_start(8'h0F);
      for (int s = 0; s < 4; s++) begin
        ready_low_hold[s] = 1'b1;
      end
      clk_cycles(2000);
      for (int s = 0; s < 4; s++) begin
        ready_low_hold[s] = 1'b0;
      end
      pulse_rst_n(64);
      clk_cycles(200);
      for (int k = 0; k < 4; k++) begin
        ring_read(1 + k, REG_BIST_RESULT, result);
        if (result[0] || result[2] || result[11:4] != 8'd0) begin
          fail($sformatf("slice %0d BIST_RESULT %08h after rst_n", k, result));
        end
      end
      wait_ready(8'hFF, 400);
      random_traffic(8'hFF, 30);
      quiesce(20000);
    endtask

    static task run_bist_fault();
      l2_latency_min = 2;
      l2_latency_max = 20;
      start_up();
      random_traffic(8'hFF, 20);
      quiesce(20000);

      // a stuck-at-1 read bit in one macro of slice 6: bank 2, way 1 is macro 5
      ptw_fault_pkg::fault_path_part = "u_slice6.*u_bank2_way1.";
      ptw_fault_pkg::fault_row = 37;
      ptw_fault_pkg::fault_bit = 9;
      ptw_fault_pkg::fault_value = 1'b1;
      ptw_fault_pkg::fault_enable = 1'b1;
      bist_start(8'hFF);
      bist_running(8'hFF);
      u_scoreboard.sweep_all();
      bist_wait(8'hFF, 14000);
      for (int k = 0; k < SLICES; k++) begin
        if (k == 6) begin
          bist_check(k, 1'b0, 8'h20, 37, 5);
        end else begin
          bist_check(k, 1'b1, 8'h00, 0, 0);
        end
      end
      ptw_fault_pkg::fault_enable = 1'b0;
      wait_ready(8'hFF, 400);
      random_traffic(8'hFF, 40);
      quiesce(20000);
    endtask

    // Served in turn, a parked probe waits for at most the 47 other probes that the replay buffer
    // can hold (12 quads of four) to take miss-table entries ahead of it, three turnovers of the 16
    // entries. With every walk one leaf read of 60 cycles an entry turns over in about 100 cycles,
    // and a retry lane serving one probe a cycle reaches each of them within 48 cycles, so about
    // 450 cycles in all. A quad still open after 1,500 cycles has been passed over.
    static function void check_open(input int s, input int bound, inout bit reported, inout longint unsigned longest);
      logic [5:0]      tag;
      longint unsigned taken;
      int              overtaken;
      if (!u_scoreboard.oldest_open(s, tag, taken, overtaken)) begin
        return;
      end
      if (cycle - taken > longest) begin
        longest = cycle - taken;
      end
      if (!reported && cycle - taken > longint'(bound)) begin
        reported = 1'b1;
        fail($sformatf("slice %0d tag %0d taken at cycle %0d still open after %0d cycles, while %0d quads taken after it have returned: every parked probe must get the retry lane's compare and allocate within a bounded time",
                       s, tag, taken, cycle - taken, overtaken));
      end
    endfunction

    static task run_retry_fair();
      localparam int STREAM = 3000;
      localparam int BOUND = 1500;
      logic [31:0]     region;
      longint unsigned longest;
      bit              reported;
      int              s;
      int              waited;

      s = seed % SLICES;
      region = 32'h5800_0000;
      l2_latency_min = 60;
      l2_latency_max = 60;
      l2_reorder = 0;
      for (int page = 0; page < 2048; page++) begin
        map_page(2'd0, region + 32'(page), default_ppn(2'd0, region + 32'(page)), 8'h71);
      end
      start_up();

      // the region's level-2 entry into the walk cache
      push(s, page_quad(2'd0, region + 32'h7FF));
      quiesce(5000);

      // four new pages of the region in every quad, offered in every cycle
      for (int i = 0; i < 500; i++) begin
        push(s, row_quad(2'd0, region, i));
      end
      longest = 0;
      reported = 1'b0;
      repeat (STREAM) begin
        @(posedge clk);
        check_open(s, BOUND, reported, longest);
      end
      if (quad_queue[s].size() == 0) begin
        fail($sformatf("retry_fair: slice %0d ran out of quads within the stream", s));
      end
      quad_queue[s].delete();

      waited = 0;
      while ((outstanding[s] != 0 || driver_offering[s]) && waited < BOUND) begin
        @(posedge clk);
        waited++;
        check_open(s, BOUND, reported, longest);
      end
      if (outstanding[s] != 0) begin
        fail($sformatf("slice %0d: %0d quads still open %0d cycles after the stream stopped: the slice returns exactly one translation for each accepted quad",
                       s, outstanding[s], BOUND));
        u_scoreboard.dump_outstanding();
      end
      note($sformatf("retry_fair: slice %0d took %0d quads, longest wait %0d cycles", s, accepted[s], longest));
      quiesce(20000);
    endtask

    // probe p on the page at offset of a resource one row of groups wide
    static function void span_probe(inout quad_t quad, input int p, input int offset);
      set_probe(quad, p, 0, 2 * (offset / 4) + offset % 2, (offset / 2) % 2);
    endfunction

    // One quad in five carries a target page of its own in probes 0 and 2. The target's leaf is
    // invalid and is mapped once its first read has been answered, a mapping after a fault, so a
    // second walk of it returns OK and its leaf may be read only once. A leaf read takes 20 cycles,
    // less than a retry lane needs to visit every probe of a full replay buffer, so a duplicate
    // retried on its own finds its partner's entry already answered whatever order the lane uses.
    static task run_dup_park();
      localparam int QUADS = 600;
      localparam int TARGETS = QUADS / 5;
      logic [31:0] region;
      logic [31:0] targets [TARGETS];
      bit [36:0]   leaf_words [TARGETS];
      bit          remapped [TARGETS];
      logic [31:0] walked_again [$];
      resource_t   span;
      quad_t       quad;
      logic [23:0] ppn;
      int          s;
      int          waited;

      s = seed % SLICES;
      region = 32'h5A00_0000;
      l2_latency_min = 20;
      l2_latency_max = 20;
      l2_reorder = 0;

      // normal pages in the first two level-2 regions, targets in the third
      for (int page = 0; page < 4 * QUADS; page++) begin
        map_page(2'd0, region + 32'(page), default_ppn(2'd0, region + 32'(page)), 8'h72);
      end
      for (int r = 0; r < 3; r++) begin
        map_page(2'd0, region + 32'(2048 * r + 2047), default_ppn(2'd0, region + 32'(2048 * r + 2047)), 8'h72);
      end
      foreach (targets[j]) begin
        targets[j] = region + 32'(4096 + 8 * j);
        unmap_page(2'd0, targets[j]);
        leaf_words[j] = leaf_address(2'd0, targets[j]) >> 3;
        ppn = default_ppn(2'd0, targets[j]) ^ 24'h0F0F0F;
        l2_answer_writes[leaf_words[j]] = {16'd0, 8'hE0, ppn, 15'd0, 1'b1};
        remapped[j] = 1'b0;
      end
      start_up();

      // the regions' level-2 entries into the walk cache
      for (int r = 0; r < 3; r++) begin
        push(s, page_quad(2'd0, region + 32'(2048 * r + 2047)));
      end
      quiesce(5000);

      span = '{ctx: 2'd0, base: region, width_log2: 4'd12, height_log2: 4'd1, tail_level: 4'd15};
      for (int i = 0; i < QUADS; i++) begin
        quad = make_quad(span);
        if (i % 5 == 4) begin
          span_probe(quad, 0, int'(targets[i / 5] - region));
          span_probe(quad, 1, 4 * i + 1);
          span_probe(quad, 2, int'(targets[i / 5] - region));
          span_probe(quad, 3, 4 * i + 2);
        end else begin
          for (int p = 0; p < 4; p++) begin
            span_probe(quad, p, 4 * i + p);
          end
        end
        push(s, quad);
      end

      // new pages in 90% of cycles, so the miss table stays full and probes park
      open_window();
      offer_percent[s] = 90;
      same_page_strict = 1'b1;
      waited = 0;
      while (!(drivers_idle() && outstanding_total() == 0) && waited < 40000) begin
        @(posedge clk);
        waited++;
        foreach (targets[j]) begin
          if (!remapped[j] && !l2_answer_writes.exists(leaf_words[j])) begin
            remapped[j] = 1'b1;
            u_scoreboard.widen_outstanding();
          end
        end
      end
      quiesce(30000);
      same_page_strict = 1'b0;
      offer_percent[s] = 100;
      close_window();
      u_scoreboard.sweep_all();

      foreach (targets[j]) begin
        if (!remapped[j]) begin
          fail($sformatf("dup_park: target %08h was never read, so the case was not reached", targets[j]));
        end
        if (reads_of(2'd0, targets[j]) > 1) begin
          walked_again.push_back(targets[j]);
        end
      end
      if (walked_again.size() != 0) begin
        fail($sformatf("dup_park: %0d of %0d targets, each in probes 0 and 2 of one quad, had their leaf read more than once (%08h %0d times): one lookup and one miss-table entry at most per quad",
                       walked_again.size(), TARGETS, walked_again[0], reads_of(2'd0, walked_again[0])));
      end
      note($sformatf("dup_park: slice %0d, %0d quads, %0d targets read more than once", s, QUADS, walked_again.size()));
    endtask

    // four resident pages of a slice, in a region that no other test uses
    static function quad_t resident_quad(input int s);
      return row_quad(2'(s % 4), 32'h5E00_0000, s);
    endfunction

    // rst_n falls between two edges while every slice is offered a quad in every cycle. No phase
    // is 0.5, since Verilator then drops the drivers' falling-edge update of that time step.
    static task run_reset_ready();
      real         phases [5];
      real         phase;
      int          quads;
      logic [31:0] page;

      phases = '{0.1, 0.3, 0.45, 0.7, 0.9};
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < 4; b++) begin
          page = 32'h5E00_0000 + 32'(4 * s + b);
          map_page(2'(s % 4), page, default_ppn(2'(s % 4), page), 8'h73);
        end
      end
      start_up();
      for (int round = 0; round < 5; round++) begin
        phase = phases[(round + seed) % 5];
        for (int s = 0; s < SLICES; s++) begin
          push(s, resident_quad(s));
        end
        drain(2000);
        clk_cycles(20);
        for (int s = 0; s < SLICES; s++) begin
          for (int i = 0; i < 200; i++) begin
            push(s, resident_quad(s));
          end
        end
        clk_cycles(40);

        reset_offered = '0;
        reset_offered_at_fall = '0;
        reset_valid_in_reset = '0;
        reset_quads = '{default: 0};
        reset_first_quad_edge = 0;
        reset_rready_edges = 0;
        reset_first_rready_edge = 0;
        reset_beats = 0;
        reset_watch = 1'b1;
        set_rst_n_at(1'b0, phase);
        clk_cycles(64);
        set_rst_n_at(1'b1, phase);
        clk_cycles(8);
        reset_watch = 1'b0;

        if (reset_offered_at_fall != 8'hFF || reset_valid_in_reset != 8'hFF) begin
          fail($sformatf("reset %0d: the case was not reached, with slices %b ready and offered a quad at the last edge before rst_n fell and %b offered one at the sixth edge after",
                         round, reset_offered_at_fall, reset_valid_in_reset));
        end
        quads = reset_quads.sum();
        if (quads != 0) begin
          fail($sformatf("reset %0d, rst_n falling %0.2f of a period after an edge: %0d quads taken with the logic in reset, first at rising edge %0d after the fall (slices 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d): no port accepts a transfer while the logic behind it is in reset",
                         round, phase, quads, reset_first_quad_edge, reset_quads[0], reset_quads[1], reset_quads[2],
                         reset_quads[3], reset_quads[4], reset_quads[5], reset_quads[6], reset_quads[7]));
        end
        if (reset_rready_edges != 0 || reset_beats != 0) begin
          fail($sformatf("reset %0d, rst_n falling %0.2f of a period after an edge: axi_rready 1 at %0d rising edges with the logic in reset, first at edge %0d after the fall, %0d R beats taken: no port accepts a transfer while the logic behind it is in reset",
                         round, phase, reset_rready_edges, reset_first_rready_edge, reset_beats));
        end

        for (int s = 0; s < SLICES; s++) begin
          quad_queue[s].delete();
        end
        wait_ready(8'hFF, 600);
        quiesce(5000);
      end
    endtask

    // Every walk slot is taken, one of them by the walk of a page that a second slice then
    // misses. The request must merge into that walk, not wait for a slot and walk the page again.
    static task run_walk_merge_full();
      logic [31:0] region;
      logic [31:0] page;
      logic [31:0] others [15];
      int          first;
      int          second;
      int          waited;
      int          slice;

      first = seed % SLICES;
      second = (first + 3) % SLICES;
      region = 32'h5C00_0000;
      page = region + 32'h100;
      map_page(2'd0, region + 32'h7F0, default_ppn(2'd0, region + 32'h7F0), 8'h74);
      map_page(2'd0, page, default_ppn(2'd0, page), 8'h74);
      for (int i = 0; i < 15; i++) begin
        others[i] = region + 32'h200 + 32'(2 * i);
        map_page(2'd0, others[i], default_ppn(2'd0, others[i]), 8'h74);
        l2_latency_of[leaf_beat(2'd0, others[i])] = 900;
      end
      l2_latency_of[leaf_beat(2'd0, page)] = 300;
      start_up();

      // the region's level-2 entry into the walk cache
      push(first, page_quad(2'd0, region + 32'h7F0));
      quiesce(5000);

      push(first, page_quad(2'd0, page));
      waited = 0;
      while (reads_of(2'd0, page) == 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      slice = 0;
      for (int i = 0; i < 15; i++) begin
        while (slice == first || slice == second) begin
          slice = (slice + 1) % SLICES;
        end
        push(slice, page_quad(2'd0, others[i]));
        slice = (slice + 1) % SLICES;
      end
      waited = 0;
      while (l2_outstanding < 16 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (l2_outstanding < 16 || reads_of(2'd0, page) != 1) begin
        fail($sformatf("walk_merge_full: %0d reads outstanding and %0d of page %08h, so the walk slots were not all taken",
                       l2_outstanding, reads_of(2'd0, page), page));
      end
      clk_cycles(20);
      push(second, page_quad(2'd0, page));
      quiesce(5000);
      if (reads_of(2'd0, page) != 1) begin
        fail($sformatf("page %08h missed by slices %0d and %0d with every walk slot taken: leaf read %0d times, but a request that matches a walk in flight is merged into it",
                       page, first, second, reads_of(2'd0, page)));
      end
    endtask

    // one new page anywhere in the page space on every probe, so that most walks read level 1
    static function quad_t scattered_quad(input logic [1:0] ctx);
      logic [31:0] page;
      page = $urandom();
      map_page(ctx, page, default_ppn(ctx, page), 8'h74 ^ page[7:0]);
      return page_quad(ctx, page);
    endfunction

    // A table tree at PA 0 maps every page, so that a walk from a base of 0 returns OK with a
    // PPN that no written base leads to.
    static function void zero_tables(input bit planted);
      for (int i = 0; i < 1024; i++) begin
        if (planted) begin
          write_word(40'(8 * i), {24'd0, 28'h2, 11'd0, 1'b1});
        end else begin
          mem.delete(37'(i));
        end
      end
      for (int i = 0; i < 2048; i++) begin
        if (planted) begin
          write_word(40'h2000 + 40'(8 * i), {24'd0, 28'h6, 11'd0, 1'b1});
          write_word(40'h6000 + 40'(8 * i), {16'd0, 8'hDE, 24'hDE_0000 + 24'(i), 15'd0, 1'b1});
        end else begin
          mem.delete(37'h400 + 37'(i));
          mem.delete(37'hC00 + 37'(i));
        end
      end
    endfunction

    // CONTROL written with 1 at the nodes given, hop 0 in bit 0
    static task write_enables(input bit [8:0] nodes);
      bit          returned;
      logic [7:0]  hop_out;
      logic [7:0]  control_out;
      logic [31:0] data_out;
      u_ring.received.delete();
      for (int n = 0; n < 9; n++) begin
        if (nodes[n]) begin
          command_spacing(n, OP_WRITE);
          note_command(n, OP_WRITE);
          u_ring.send(8'(n), {2'(OP_WRITE), 2'b00, 4'(REG_CONTROL)}, 32'd1);
        end
      end
      for (int n = 0; n < $countones(nodes); n++) begin
        u_ring.receive(returned, hop_out, control_out, data_out);
        if (!returned || control_out[5:4] != 2'(ST_DONE)) begin
          fail($sformatf("CONTROL write to hop %0d returned %0b st %0d", hop_out + 8'(9), returned, control_out[5:4]));
        end
      end
    endtask

    // What a node's clk domain does at a ring reset may depend on the parities of the commands
    // and configuration copies it has seen since the last one. Round r takes r invalidates, and
    // CONTROL is written a second time at the odd slices in rounds 0 and 1 and at the top and the
    // even slices in round 2. Every node then meets the reset with three of the four pairs of
    // parities, so with both values of anything that follows one parity or their sum.
    static function bit [8:0] second_enables(input int round);
      return (round < 2) ? 9'b1_0101_0100 : 9'b0_1010_1011;
    endfunction

    static task reprogram(input bit [8:0] second);
      for (int c = 0; c < 4; c++) begin
        broadcast_change(REG_TABLE_BASE + c, {4'd0, table_base[c]}, 1'b0);
      end
      write_enables(9'h1FF);
      write_enables(second);
    endtask

    // ring_rst_n alone with walks in flight. The clk domain keeps the written bases and enables
    // until the reload after the reset, so no walk starts from a base of 0, the walker keeps
    // taking misses, every slice keeps taking quads, and every quad gets the written tables.
    static task run_ring_reset_walks();
      int low_cycles;
      int waited;
      int level1_before;
      int reads_before;

      l2_latency_min = 5;
      l2_latency_max = 40;
      zero_tables(1'b1);
      table_floor = {table_base[0], 12'd0};
      for (int c = 1; c < 4; c++) begin
        if ({table_base[c], 12'd0} < table_floor) begin
          table_floor = {table_base[c], 12'd0};
        end
      end

      // every round starts as after a ring reset
      release_resets();
      pulse_ring_rst_n(8);
      ring_cycles(8);
      reprogram(second_enables(0));
      table_watch = 1'b1;

      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < round; i++) begin
          broadcast_change(REG_INVALIDATE, 32'd0, 1'b0);
        end
        wait_ready(8'hFF, 2000);
        stray_reads = 0;
        late_stray_reads = 0;

        // more quads than the slices take before the reload, so that misses wait at it
        offer_percent = '{default: 30};
        for (int s = 0; s < SLICES; s++) begin
          for (int i = 0; i < 40; i++) begin
            push(s, scattered_quad(2'($urandom_range(3, 0))));
          end
        end
        clk_cycles(int'($urandom_range(200, 100)));

        // low for 30 to 40 ring_clk cycles, and longer until every slice and the walker have
        // shown that they are still enabled
        set_ring_rst_n(1'b0);
        if (l2_outstanding == 0) begin
          fail($sformatf("round %0d: no walk in flight as ring_rst_n fell", round));
        end
        ring_cycles(8);
        level1_before = level1_reads;
        ready_seen = '0;
        ready_watch = 1'b1;
        low_cycles = int'($urandom_range(40, 30));
        waited = 8;
        while (waited < low_cycles || ((ready_seen != 8'hFF || level1_reads - level1_before < 4) && waited < 100)) begin
          ring_cycles(1);
          waited++;
        end
        ready_watch = 1'b0;
        if (ready_seen != 8'hFF) begin
          fail($sformatf("round %0d: slices %b kept quad_ready low for the %0d ring_clk cycles of ring_rst_n, but their enables hold until the reload after it",
                         round, ~ready_seen, waited));
        end
        if (level1_reads - level1_before < 4) begin
          fail($sformatf("round %0d: %0d walks read level 1 in the %0d ring_clk cycles of ring_rst_n with misses waiting, but the walker stays enabled until the reload after it",
                         round, level1_reads - level1_before, waited));
        end
        set_ring_rst_n(1'b1);
        ring_rise_cycle = cycle;
        ring_cycles(5);
        reload_passed = 1'b1;

        // disabled after the reload, with quads offered and misses waiting
        ring_cycles(3);
        for (int s = 0; s < SLICES; s++) begin
          ready_low_hold[s] = 1'b1;
          while (quad_queue[s].size() > 1) begin
            void'(quad_queue[s].pop_back());
          end
          if (quad_queue[s].size() == 0) begin
            push(s, scattered_quad(2'(s % 4)));
          end
        end
        fork
          begin
            clk_cycles(250);
            if (outstanding_total() == 0) begin
              fail($sformatf("round %0d: no quad waited on a miss after ring_rst_n", round));
            end
            reads_before = l2_reads;
            clk_cycles(150);
            if (l2_reads != reads_before) begin
              fail($sformatf("round %0d: %0d L2 reads after the walks in flight at ring_rst_n had finished, with the walker disabled",
                             round, l2_reads - reads_before));
            end
          end
          begin
            ring_expect(0, REG_CONTROL, 32'h1, 32'h0, "walker enable after ring_rst_n");
            ring_expect(0, REG_TABLE_BASE + round, 32'h0FFF_FFFF, 32'h0, "table base after ring_rst_n");
            ring_expect(1 + 2 * round, REG_CONTROL, 32'h1, 32'h0, "slice enable after ring_rst_n");
          end
        join
        for (int s = 0; s < SLICES; s++) begin
          ready_low_hold[s] = 1'b0;
        end
        reload_passed = 1'b0;

        // programmed again, after which the quads taken before the reset return
        reprogram((round < 2) ? second_enables(round + 1) : 9'd0);
        drain(20000);
        if (stray_reads + late_stray_reads > 1) begin
          note($sformatf("round %0d: %0d L2 reads below the tables before the reload and %0d after it", round,
                         stray_reads, late_stray_reads));
        end
      end
      table_watch = 1'b0;
      offer_percent = '{default: 100};
      zero_tables(1'b0);
    endtask

    // every test

    static task close_test(input string name, input int partial_before, input bit chained);
      logic [31:0] result;
      hit_phase();
      quiesce(20000);
      ring_read(0, REG_STATUS, result);
      if (!spurious_expected && result[2]) begin
        fail("STATUS shows an R beat with no read outstanding");
      end
      if (u_ring.partial_packets != partial_before && name != "resets") begin
        fail($sformatf("%0d partial packets at ring_out", u_ring.partial_packets - partial_before));
      end
      if (chained) begin
        note($sformatf("test %s done with %0d errors, hit latency %0d cycles over %0d quads", name, errors,
                       hit_latency_max, hit_latency_count));
      end
    endtask

    // the L2 model and the drivers as a test finds them after power-up
    static function void power_up_controls();
      l2_latency_min = 2;
      l2_latency_max = 12;
      l2_arready_percent = 100;
      l2_reorder = 1;
      offer_percent = '{default: 100};
    endfunction

    // every run

    static task finish_run();
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
      $display("hit latency measured over %0d quads", hit_latency_count);
      if (hit_latency_count == 0) begin
        fail("no hit without bank conflict was measured");
      end
      if (quads_per_kcycle_valid) begin
        $display("FIGURE quads_per_kcycle %0d", quads_per_kcycle);
      end
      if (workload_valid) begin
        $display("FIGURE workload_quads_per_kcycle %0d", workload_quads_per_kcycle);
      end
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL with %0d errors", errors);
      end
      $finish;
    endtask

  endclass

  initial begin
    real   watchdog_ns;
    string tests [$];
    int    start;
    int    partial_before;
    for (int n = 0; n < 9; n++) begin
      last_command_ns[n] = -1000.0;
    end
    quads_per_kcycle = 0;
    quads_per_kcycle_valid = 1'b0;
    workload_quads_per_kcycle = 0;
    workload_valid = 1'b0;
    spurious_expected = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hits";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_phase_ns = $urandom_range(9999, 0) / 1000.0;
    $display("test %s seed %0d ring phase %0.3f ns", test_name, seed, ring_phase_ns);

    TestProgram::build_tables();

    // tests joined by '+' run in turn in one run
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (tests[i]) begin
      if (i != 0) begin
        TestProgram::power_up_controls();
      end
      partial_before = u_ring.partial_packets;
      case (tests[i])
        "workload": TestProgram::run_workload();
        "hits": TestProgram::run_hits();
        "cases": TestProgram::run_cases();
        "conflicts": TestProgram::run_conflicts();
        "merge": TestProgram::run_merge();
        "full": TestProgram::run_full();
        "invalidate": TestProgram::run_invalidate();
        "axi": TestProgram::run_axi();
        "resets": TestProgram::run_reset();
        "ring": TestProgram::run_ring();
        "bist": TestProgram::run_bist();
        "bist_fault": TestProgram::run_bist_fault();
        "retry_fair": TestProgram::run_retry_fair();
        "dup_park": TestProgram::run_dup_park();
        "reset_ready": TestProgram::run_reset_ready();
        "walk_merge_full": TestProgram::run_walk_merge_full();
        "ring_reset_walks": TestProgram::run_ring_reset_walks();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
      TestProgram::close_test(tests[i], partial_before, tests.size() > 1);
      tests_done++;
    end
    TestProgram::finish_run();
  end

  initial begin
    #(1_000_000.0);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
