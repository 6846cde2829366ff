`timescale 1ns/10ps

module top_scan_shift_tb;
  // the top's own chains are scan_in and scan_out bits 64 to 71
  localparam int Chains = 8;
  localparam int FirstChain = 64;
  localparam int RingChain = 7;
  localparam int Margin = 256;
  localparam int MaxCycles = 2048;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [71:0] scan_in = '0;
  wire [71:0] scan_out;

  // Functional inputs float, and the slices are empty shells, since their
  // chains are not the top's. With scan_en high no flop reads its D pin,
  // so an unknown there must not reach a chain.
  ptw_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, 10 ns each
  // ring_clk runs 3 ns behind clk because the two are unrelated.
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  int lengths [Chains];
  int cycles;
  logic [MaxCycles-1:0] sent [Chains];
  logic [MaxCycles-1:0] seen [Chains];
  logic [31:0] state [Chains];

  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // Each chain's port changes on its own clock's falling edge, where its
  // scan_out is sampled too. A bit sent at step k is back at step k + L.
  int finished = 0;
  logic started = 1'b0;
  for (genvar chain = 0; chain < Chains; chain++) begin : shifter
    initial begin
      wait (started);
      for (int step = 0; step < cycles; step++) begin
        if (chain == RingChain) begin
          @(negedge ring_clk);
        end else begin
          @(negedge clk);
        end
        seen[chain][step] = scan_out[FirstChain + chain];
        sent[chain][step] = next_bit(chain);
        scan_in[FirstChain + chain] = sent[chain][step];
      end
      finished++;
    end
  end

  // Icarus misreads an array word's bit when both indices vary, and a
  // bit-select inside $isunknown, so whole words are passed and each bit
  // is copied first.
  function automatic bit follows(logic [MaxCycles-1:0] input_bits, logic [MaxCycles-1:0] output_bits,
                                 int delay, logic inverted);
    logic sent_bit;
    for (int step = delay; step < cycles; step++) begin
      sent_bit = input_bits[step - delay];
      if ($isunknown(sent_bit) || output_bits[step] !== (sent_bit ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int failures;
    int length;
    int unknown;
    logic [MaxCycles-1:0] samples;
    logic sample;
    string domain;
    string found;
    string polarity;
    logic inverted;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      length = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", FirstChain + chain), length) || length < 1) begin
        $display("chain %0d: FAIL, no expected length given", FirstChain + chain);
        $fatal(1);
      end
      lengths[chain] = length;
      if (length > longest) begin
        longest = length;
      end
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    cycles = longest + Margin;
    if (cycles > MaxCycles) begin
      $display("FAIL, a chain of %0d flops is longer than the testbench holds", longest);
      $fatal(1);
    end

    started = 1'b1;
    wait (finished == Chains);

    // SDFH has QN only, so every flop inverts
    for (int chain = 0; chain < Chains; chain++) begin
      domain = chain == RingChain ? "ring_clk" : "clk";
      inverted = lengths[chain] % 2;
      if (follows(sent[chain], seen[chain], lengths[chain], inverted)) begin
        polarity = inverted ? "inverted" : "true";
        $display("chain %0d (%s): PASS, %0d flops, scan_out %s", FirstChain + chain, domain, lengths[chain],
                 polarity);
      end else begin
        unknown = 0;
        samples = seen[chain];
        for (int step = lengths[chain]; step < cycles; step++) begin
          sample = samples[step];
          unknown += $isunknown(sample);
        end
        found = $sformatf("scan_out follows scan_in at no delay, %0d samples unknown", unknown);
        for (int delay = 1; delay < cycles - Margin / 2; delay++) begin
          if (follows(sent[chain], seen[chain], delay, delay % 2)) begin
            found = $sformatf("scan_out follows scan_in after %0d cycles", delay);
            break;
          end else if (follows(sent[chain], seen[chain], delay, ~(delay % 2))) begin
            found = $sformatf("scan_out follows scan_in after %0d cycles with the wrong polarity", delay);
            break;
          end
        end
        $display("chain %0d (%s): FAIL, expected %0d flops, %s", FirstChain + chain, domain, lengths[chain],
                 found);
        failures++;
      end
    end
    $display("%0d of %0d chains failed after %0d shift cycles", failures, Chains, cycles);
    $finish;
  end
endmodule
