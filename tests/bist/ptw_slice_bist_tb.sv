`timescale 1ns/10ps

module ptw_slice_bist_tb;
  import ptw_fault_pkg::*;

  localparam logic [7:0] ReadResult = {2'b00, 2'b00, 4'h3};
  localparam logic [7:0] WriteBistControl = {2'b01, 2'b00, 4'h2};
  localparam int RunLimitCycles = 20000;
  localparam int MarchCycles = 2 * 35 * 128;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  // The slice is idle throughout: no quad, fill or credit arrives.
  ptw_slice dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .quad_valid(1'b0),
    .quad_ready(),
    .quad_tag(6'd0),
    .quad_ctx(2'd0),
    .quad_base(32'd0),
    .quad_width_log2(4'd0),
    .quad_height_log2(4'd0),
    .quad_tail_level(4'd0),
    .quad_level(16'd0),
    .quad_x(48'd0),
    .quad_y(48'd0),
    .xlat_valid(),
    .xlat_tag(),
    .xlat_status(),
    .xlat_ppn(),
    .xlat_attr(),
    .miss_valid(),
    .miss_ctx(),
    .miss_vpn(),
    .miss_credit(1'b0),
    .fill_valid(1'b0),
    .fill_ctx(2'd0),
    .fill_vpn(32'd0),
    .fill_status(2'd0),
    .fill_ppn(24'd0),
    .fill_attr(8'd0),
    .fill_install(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks, 1.176 ns and 10 ns
  always #0.588 clk = ~clk;
  initial begin
    #2.3;
    forever #5 ring_clk = ~ring_clk;
  end

  longint unsigned clk_cycles = 0;
  always @(posedge clk) begin
    clk_cycles++;
  end

  // ring_out monitor
  logic [47:0] received [$];
  logic [47:0] assembling = '0;
  int beats = 0;
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if ($isunknown(ring_out_valid)) begin
        $display("bist: FAIL, ring_out_valid is unknown");
        $fatal(1);
      end
      if (ring_out_valid) begin
        assembling = {assembling[39:0], ring_out_data};
        beats++;
        if (beats == 6) begin
          received.push_back(assembling);
          beats = 0;
        end
      end else begin
        beats = 0;
      end
    end
  end

  // One packet in, and the same packet back from the slice's node with
  // its hop count one lower. Beats change on the falling edge.
  task automatic transact(input logic [7:0] control, input logic [31:0] data,
                          output logic [7:0] control_out, output logic [31:0] data_out);
    logic [7:0] packet [6];
    logic [47:0] beats_out;
    packet = '{8'd0, control, data[7:0], data[15:8], data[23:16], data[31:24]};
    received.delete();
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int wait_cycles = 0; received.size() == 0; wait_cycles++) begin
      if (wait_cycles > 40) begin
        $display("bist: FAIL, packet %02h sent on ring_in did not return", control);
        $fatal(1);
      end
      @(posedge ring_clk);
    end
    beats_out = received.pop_front();
    if (beats_out[47:40] !== 8'hff) begin
      $display("bist: FAIL, packet returned with hop %02h", beats_out[47:40]);
      $fatal(1);
    end
    control_out = beats_out[39:32];
    data_out = {beats_out[7:0], beats_out[15:8], beats_out[23:16], beats_out[31:24]};
  endtask

  logic [7:0] control;
  logic [31:0] result;
  longint unsigned started;
  int fault_macro;
  int failures;

  initial begin
    // fault in one macro: +fault_macro=M (M = 2 x bank + way), +fault_row, +fault_bit, +fault_value
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      fault_path_part = $sformatf("u_lookup.u_bank%0d_way%0d.", fault_macro / 2, fault_macro % 2);
      void'($value$plusargs("fault_row=%d", fault_row));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      fault_enable = 1'b1;
      $display("bist: fault planted in macro %0d (%s), row %0d, bit %0d stuck at %0d", fault_macro,
               fault_path_part, fault_row, fault_bit, fault_value);
    end

    // both resets, past their minimum lengths, released on their own clocks
    repeat (200) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // configuration reload and the sweep after rst_n
    repeat (40) @(posedge ring_clk);
    transact(ReadResult, 32'd0, control, result);
    $display("bist: BIST_RESULT %08h before the run", result);

    transact(WriteBistControl, 32'd1, control, result);
    if (control[5:4] !== 2'b01) begin
      $display("bist: FAIL, the BIST start returned with st %b", control[5:4]);
      $fatal(1);
    end
    started = clk_cycles;

    // poll until the run reports done or aborted
    do begin
      repeat (4) @(posedge ring_clk);
      transact(ReadResult, 32'd0, control, result);
      if (clk_cycles - started > RunLimitCycles) begin
        $display("bist: FAIL, not done %0d clk cycles after the start (BIST_RESULT %08h)",
                 clk_cycles - started, result);
        $fatal(1);
      end
    end while (result[1] !== 1'b1 && result[3] !== 1'b1);
    $display("bist: done seen on the ring %0d clk cycles after the start", clk_cycles - started);

    $display("bist: BIST_RESULT %08h: busy %b done %b pass %b aborted %b fail %02h first failing row %0d, macro %0d",
             result, result[0], result[1], result[2], result[3], result[11:4], result[18:12], result[21:19]);
    failures = 0;
    for (int macro = 0; macro < 8; macro++) begin
      $display("bist: macro %0d (bank %0d, way %0d): %s", macro, macro / 2, macro % 2,
               result[4 + macro] === 1'b0 ? "PASS" : "FAIL");
      failures += result[4 + macro] !== 1'b0;
    end
    if (clk_cycles - started < MarchCycles) begin
      $display("bist: FAIL, the run ended after %0d clk cycles, March FD on both backgrounds takes %0d",
               clk_cycles - started, MarchCycles);
    end else if ($isunknown(result)) begin
      $display("bist: FAIL, BIST_RESULT has unknown bits");
    end else if (result[0] || !result[1] || result[3]) begin
      $display("bist: FAIL, the run did not end cleanly");
    end else if (!result[2] || failures != 0) begin
      $display("bist: FAIL, %0d of 8 macros failed", failures);
    end else begin
      $display("bist: PASS, 8 macros");
    end
    $finish;
  end
endmodule
