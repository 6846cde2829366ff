`timescale 1ns/1ps

module cosim_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic quad_valid = 1'b0;
  logic [5:0] quad_tag = '0;
  logic [1:0] quad_ctx = '0;
  logic [31:0] quad_base = '0;
  logic [3:0] quad_width_log2 = '0;
  logic [3:0] quad_height_log2 = '0;
  logic [3:0] quad_tail_level = '0;
  logic [15:0] quad_level = '0;
  logic [47:0] quad_x = '0;
  logic [47:0] quad_y = '0;
  logic miss_credit = 1'b0;
  logic fill_valid = 1'b0;
  logic [1:0] fill_ctx = '0;
  logic [31:0] fill_vpn = '0;
  logic [1:0] fill_status = '0;
  logic [23:0] fill_ppn = '0;
  logic [7:0] fill_attr = '0;
  logic fill_install = 1'b0;
  logic slice_enable = 1'b0;
  logic cmd_invalidate = 1'b0;

  `define OUTPUTS(D) \
    logic D``_quad_ready; logic D``_xlat_valid; logic [5:0] D``_xlat_tag; logic [7:0] D``_xlat_status; \
    logic [95:0] D``_xlat_ppn; logic [31:0] D``_xlat_attr; logic D``_miss_valid; logic [1:0] D``_miss_ctx; \
    logic [31:0] D``_miss_vpn; logic [7:0] D``_scan_out; logic D``_ring_out_valid; logic [7:0] D``_ring_out_data; \
    logic D``_busy; logic D``_done; logic D``_pass; logic D``_aborted; logic [7:0] D``_fail; \
    logic [6:0] D``_fail_row; logic [2:0] D``_fail_macro; \
    logic [7:0][63:0] D``_rd; logic [7:0][6:0] D``_addr; logic [7:0] D``_we; logic [7:0][63:0] D``_wd; \
    logic [7:0] D``_ce; \
    logic [63:0] D``_mem [8][128];

  `OUTPUTS(gold)
  `OUTPUTS(gate)

  `define PORTS(D) \
    .clk(clk), .ring_clk(1'b0), .rst_n(rst_n), .ring_rst_n(1'b0), .test_mode(1'b0), .scan_en(1'b0), \
    .scan_in(8'd0), .scan_out(D``_scan_out), .quad_valid(quad_valid), .quad_ready(D``_quad_ready), \
    .quad_tag(quad_tag), .quad_ctx(quad_ctx), .quad_base(quad_base), .quad_width_log2(quad_width_log2), \
    .quad_height_log2(quad_height_log2), .quad_tail_level(quad_tail_level), .quad_level(quad_level), \
    .quad_x(quad_x), .quad_y(quad_y), .xlat_valid(D``_xlat_valid), .xlat_tag(D``_xlat_tag), \
    .xlat_status(D``_xlat_status), .xlat_ppn(D``_xlat_ppn), .xlat_attr(D``_xlat_attr), \
    .miss_valid(D``_miss_valid), .miss_ctx(D``_miss_ctx), .miss_vpn(D``_miss_vpn), .miss_credit(miss_credit), \
    .fill_valid(fill_valid), .fill_ctx(fill_ctx), .fill_vpn(fill_vpn), .fill_status(fill_status), \
    .fill_ppn(fill_ppn), .fill_attr(fill_attr), .fill_install(fill_install), .ring_in_valid(1'b0), \
    .ring_in_data(8'd0), .ring_out_valid(D``_ring_out_valid), .ring_out_data(D``_ring_out_data), \
    .\u_regs.ring_out_valid (1'b0), .\u_regs.ring_out_data (8'd0), .\u_regs.slice_enable (slice_enable), \
    .\u_regs.cmd_invalidate (cmd_invalidate), .\u_regs.cmd_bist_start (1'b0), .\u_regs.cmd_bist_abort (1'b0), \
    .\u_regs.bist_busy (D``_busy), .\u_regs.bist_done (D``_done), .\u_regs.bist_pass (D``_pass), \
    .\u_regs.bist_aborted (D``_aborted), .\u_regs.bist_fail (D``_fail), .\u_regs.bist_fail_row (D``_fail_row), \
    .\u_regs.bist_fail_macro (D``_fail_macro), \
    .\u_lookup.u_bank0_way0.u_ram.rd_out (D``_rd[0]), .\u_lookup.u_bank0_way0.u_ram.addr_in (D``_addr[0]), \
    .\u_lookup.u_bank0_way0.u_ram.we_in (D``_we[0]), .\u_lookup.u_bank0_way0.u_ram.wd_in (D``_wd[0]), \
    .\u_lookup.u_bank0_way0.u_ram.ce_in (D``_ce[0]), \
    .\u_lookup.u_bank0_way1.u_ram.rd_out (D``_rd[1]), .\u_lookup.u_bank0_way1.u_ram.addr_in (D``_addr[1]), \
    .\u_lookup.u_bank0_way1.u_ram.we_in (D``_we[1]), .\u_lookup.u_bank0_way1.u_ram.wd_in (D``_wd[1]), \
    .\u_lookup.u_bank0_way1.u_ram.ce_in (D``_ce[1]), \
    .\u_lookup.u_bank1_way0.u_ram.rd_out (D``_rd[2]), .\u_lookup.u_bank1_way0.u_ram.addr_in (D``_addr[2]), \
    .\u_lookup.u_bank1_way0.u_ram.we_in (D``_we[2]), .\u_lookup.u_bank1_way0.u_ram.wd_in (D``_wd[2]), \
    .\u_lookup.u_bank1_way0.u_ram.ce_in (D``_ce[2]), \
    .\u_lookup.u_bank1_way1.u_ram.rd_out (D``_rd[3]), .\u_lookup.u_bank1_way1.u_ram.addr_in (D``_addr[3]), \
    .\u_lookup.u_bank1_way1.u_ram.we_in (D``_we[3]), .\u_lookup.u_bank1_way1.u_ram.wd_in (D``_wd[3]), \
    .\u_lookup.u_bank1_way1.u_ram.ce_in (D``_ce[3]), \
    .\u_lookup.u_bank2_way0.u_ram.rd_out (D``_rd[4]), .\u_lookup.u_bank2_way0.u_ram.addr_in (D``_addr[4]), \
    .\u_lookup.u_bank2_way0.u_ram.we_in (D``_we[4]), .\u_lookup.u_bank2_way0.u_ram.wd_in (D``_wd[4]), \
    .\u_lookup.u_bank2_way0.u_ram.ce_in (D``_ce[4]), \
    .\u_lookup.u_bank2_way1.u_ram.rd_out (D``_rd[5]), .\u_lookup.u_bank2_way1.u_ram.addr_in (D``_addr[5]), \
    .\u_lookup.u_bank2_way1.u_ram.we_in (D``_we[5]), .\u_lookup.u_bank2_way1.u_ram.wd_in (D``_wd[5]), \
    .\u_lookup.u_bank2_way1.u_ram.ce_in (D``_ce[5]), \
    .\u_lookup.u_bank3_way0.u_ram.rd_out (D``_rd[6]), .\u_lookup.u_bank3_way0.u_ram.addr_in (D``_addr[6]), \
    .\u_lookup.u_bank3_way0.u_ram.we_in (D``_we[6]), .\u_lookup.u_bank3_way0.u_ram.wd_in (D``_wd[6]), \
    .\u_lookup.u_bank3_way0.u_ram.ce_in (D``_ce[6]), \
    .\u_lookup.u_bank3_way1.u_ram.rd_out (D``_rd[7]), .\u_lookup.u_bank3_way1.u_ram.addr_in (D``_addr[7]), \
    .\u_lookup.u_bank3_way1.u_ram.we_in (D``_we[7]), .\u_lookup.u_bank3_way1.u_ram.wd_in (D``_wd[7]), \
    .\u_lookup.u_bank3_way1.u_ram.ce_in (D``_ce[7])

  gold u_gold (`PORTS(gold));
  gate u_gate (`PORTS(gate));

  // one behavioural macro per way, read data held until the next read
  always @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (gold_ce[m] && gold_we[m]) gold_mem[m][gold_addr[m]] <= gold_wd[m];
      else if (gold_ce[m]) gold_rd[m] <= gold_mem[m][gold_addr[m]];
      if (gate_ce[m] && gate_we[m]) gate_mem[m][gate_addr[m]] <= gate_wd[m];
      else if (gate_ce[m]) gate_rd[m] <= gate_mem[m][gate_addr[m]];
    end
  end

  initial begin
    for (int m = 0; m < 8; m++) begin
      gold_rd[m] = '0;
      gate_rd[m] = '0;
      for (int r = 0; r < 128; r++) begin
        gold_mem[m][r] = '0;
        gate_mem[m][r] = '0;
      end
    end
  end

  always #0.588 clk = ~clk;

  // pages requested on the miss link, answered later in random order
  logic [33:0] requested [$];
  int          credits_out;
  int          credit_delay [$];
  longint      cycle_count;
  longint      translations;
  longint      misses;
  longint      mismatches;
  longint      table_full;
  longint      retries;
  longint      replay_full;
  longint      bypassed;
  longint      duplicates;
  int          seed;
  int          length;
  int          pages;
  int          fill_rate;

  function automatic logic [11:0] spread(input int limit);
    return 12'($urandom_range(limit, 0));
  endfunction

  task automatic drive();
    quad_valid = $urandom_range(99, 0) < 70;
    quad_tag = 6'($urandom);
    quad_ctx = 2'($urandom_range(1, 0));
    quad_base = 32'h1000 + 32'(4 * $urandom_range(pages, 0));
    quad_width_log2 = 4'($urandom_range(3, 0));
    quad_height_log2 = 4'($urandom_range(3, 0));
    quad_tail_level = 4'($urandom_range(4, 1));
    for (int p = 0; p < 4; p++) begin
      quad_level[4 * p +: 4] = 4'($urandom_range(2, 0));
      quad_x[12 * p +: 12] = spread(5);
      quad_y[12 * p +: 12] = spread(5);
    end
    if ($urandom_range(99, 0) < 30) begin
      // duplicates within the quad
      quad_level[7:4] = quad_level[3:0];
      quad_x[23:12] = quad_x[11:0];
      quad_y[23:12] = quad_y[11:0];
    end

    fill_valid = 1'b0;
    if (requested.size() != 0 && $urandom_range(99, 0) < fill_rate) begin
      int pick;
      pick = $urandom_range(requested.size() - 1, 0);
      fill_valid = 1'b1;
      {fill_ctx, fill_vpn} = requested[pick];
      requested.delete(pick);
      fill_status = $urandom_range(9, 0) < 8 ? 2'd0 : 2'($urandom_range(2, 1));
      fill_ppn = fill_status == 2'd0 ? 24'($urandom) : 24'd0;
      fill_attr = fill_status == 2'd0 ? 8'($urandom) : 8'd0;
      fill_install = fill_status == 2'd0 && $urandom_range(9, 0) < 9;
    end else if ($urandom_range(99, 0) < 3) begin
      // a fill that no entry waits for
      fill_valid = 1'b1;
      fill_ctx = 2'($urandom_range(1, 0));
      fill_vpn = 32'h1000 + 32'($urandom_range(4 * pages + 40, 0));
      fill_status = 2'd0;
      fill_ppn = 24'($urandom);
      fill_attr = 8'($urandom);
      fill_install = 1'b1;
    end

    miss_credit = 1'b0;
    if (credit_delay.size() != 0 && credit_delay[0] <= 0) begin
      miss_credit = 1'b1;
      void'(credit_delay.pop_front());
    end
    foreach (credit_delay[i]) credit_delay[i]--;

    cmd_invalidate = $urandom_range(9999, 0) < 3;
    if ($urandom_range(99999, 0) < 5) rst_n = 1'b0;
    else if (!rst_n && $urandom_range(9, 0) < 2) rst_n = 1'b1;
    slice_enable = $urandom_range(999, 0) < 995;
  endtask

  task automatic compare();
    if ({gold_quad_ready, gold_xlat_valid, gold_xlat_tag, gold_xlat_status, gold_xlat_ppn, gold_xlat_attr,
         gold_miss_valid, gold_miss_ctx, gold_miss_vpn, gold_scan_out, gold_busy, gold_done, gold_pass,
         gold_aborted, gold_fail, gold_fail_row, gold_fail_macro, gold_addr, gold_we, gold_wd, gold_ce}
        !== {gate_quad_ready, gate_xlat_valid, gate_xlat_tag, gate_xlat_status, gate_xlat_ppn, gate_xlat_attr,
             gate_miss_valid, gate_miss_ctx, gate_miss_vpn, gate_scan_out, gate_busy, gate_done, gate_pass,
             gate_aborted, gate_fail, gate_fail_row, gate_fail_macro, gate_addr, gate_we, gate_wd, gate_ce}) begin
      mismatches++;
      if (mismatches < 5) begin
        $display("MISMATCH cycle %0d: ready %b/%b xlat %b/%b %h/%h miss %b/%b %h/%h", cycle_count, gold_quad_ready,
                 gate_quad_ready, gold_xlat_valid, gate_xlat_valid, gold_xlat_ppn, gate_xlat_ppn, gold_miss_valid,
                 gate_miss_valid, gold_miss_vpn, gate_miss_vpn);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", length)) length = 200000;
    if (!$value$plusargs("pages=%d", pages)) pages = 24;
    if (!$value$plusargs("fill_rate=%d", fill_rate)) fill_rate = 45;
    void'($urandom(seed));
    cycle_count = 0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    slice_enable = 1'b1;
    while (cycle_count < length) begin
      @(negedge clk);
      compare();
      if (gold_miss_valid) begin
        requested.push_back({gold_miss_ctx, gold_miss_vpn});
        misses++;
        credit_delay.push_back($urandom_range(12, 2));
      end
      if (gold_xlat_valid) translations++;
      if (&u_gold.\u_miss_table.valid_q ) table_full++;
      if (u_gold.\u_replay.retry_valid_q ) retries++;
      if (&u_gold.\u_replay.valid_q ) replay_full++;
      if (u_gold.\u_lookup.c_valid  && |(u_gold.\u_fill_queue.lane_found  & u_gold.\u_lookup.c_active )) bypassed++;
      for (int p = 1; p < 4; p++) begin
        if (u_gold.\u_lookup.c_active [p] && u_gold.\u_lookup.c_leader [2 * p +: 2] != 2'(p)) duplicates++;
      end
      if (!rst_n) begin
        requested.delete();
        credit_delay.delete();
      end
      drive();
      cycle_count++;
    end
    $display("seed %0d: %0d cycles, %0d translations, %0d miss requests, %0d mismatching cycles",
             seed, cycle_count, translations, misses, mismatches);
    $display("  cycles with the miss table full %0d, retry lane busy %0d, replay buffer full %0d",
             table_full, retries, replay_full);
    $display("  CMP cycles with a bypass hit %0d, issued duplicates %0d", bypassed, duplicates);
    $finish;
  end

endmodule
