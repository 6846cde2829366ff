`timescale 1ns/1ps

module ptw_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import ptw_tb_pkg::*;

  bit              pending [16];
  bit              held [16];
  bit              frozen [16];
  bit [127:0]      snapshot [16];
  bit [39:0]       address [16];
  longint unsigned due [16];

  bit              presenting;
  bit              presenting_spurious;
  logic            next_rvalid;
  logic [3:0]      next_rid;
  logic [127:0]    next_rdata;
  logic [1:0]      next_rresp;
  logic            next_rlast;
  logic            next_arready;
  bit              stalled_ar;
  logic [3:0]      stalled_id;
  logic [39:0]     stalled_address;
  int              candidates [$];

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    presenting = 1'b0;
    presenting_spurious = 1'b0;
    next_rvalid = 1'b0;
    next_rid = '0;
    next_rdata = '0;
    next_rresp = '0;
    next_rlast = 1'b0;
    next_arready = 1'b0;
    stalled_ar = 1'b0;
    stalled_id = '0;
    stalled_address = '0;
    for (int i = 0; i < 16; i++) begin
      pending[i] = 1'b0;
      held[i] = 1'b0;
      frozen[i] = 1'b0;
      snapshot[i] = '0;
      address[i] = '0;
      due[i] = 0;
    end
  end

  function automatic bit hold_requested(input bit [35:0] beat);
    for (int i = 0; i < l2_hold_beats.size(); i++) begin
      if (l2_hold_beats[i] == beat) begin
        l2_hold_beats.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void present(input int id);
    bit [35:0] beat;
    bit [2:0]  flags;
    beat = address[id][39:4];
    flags = beat_flags.exists(beat) ? beat_flags[beat] : 3'd0;
    next_rvalid = 1'b1;
    next_rid = 4'(id);
    next_rdata = frozen[id] ? snapshot[id] : {read_word({beat, 4'h8}, 1'b0), read_word({beat, 4'h0}, 1'b0)};
    next_rresp = flags[0] ? 2'b10 : flags[1] ? 2'b11 : 2'b00;
    next_rlast = !flags[2];
    presenting = 1'b1;
    presenting_spurious = 1'b0;
  endfunction

  function automatic void answered(input bit [35:0] beat);
    for (int word = 0; word < 2; word++) begin
      if (l2_answer_writes.exists({beat, 1'(word)})) begin
        mem[{beat, 1'(word)}] = l2_answer_writes[{beat, 1'(word)}];
        l2_answer_writes.delete({beat, 1'(word)});
      end
    end
  endfunction

  function automatic void idle_r();
    next_rvalid = 1'b0;
    next_rid = '0;
    next_rdata = '0;
    next_rresp = '0;
    next_rlast = 1'b0;
    presenting = 1'b0;
    presenting_spurious = 1'b0;
  endfunction

  always @(posedge clk) begin
    // AXI reset: every read is dropped on both sides
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        pending[i] = 1'b0;
        held[i] = 1'b0;
        frozen[i] = 1'b0;
      end
      l2_release_beats.delete();
      idle_r();
      next_arready = 1'b0;
      stalled_ar = 1'b0;
      l2_outstanding = 0;
      l2_held = 0;
      if (clk_logic_in_reset && checks_on && (arvalid || rready)) begin
        fail($sformatf("AXI arvalid %0b rready %0b while the clk domain is in reset", arvalid, rready));
      end
    end else begin
      if (checks_on && !arvalid && (arid != 0 || araddr != 0)) begin
        fail($sformatf("axi_arid %0h axi_araddr %0h while axi_arvalid is 0", arid, araddr));
      end

      // an address that waited must stay offered and unchanged
      if (checks_on && stalled_ar && (!arvalid || arid != stalled_id || araddr != stalled_address)) begin
        fail("AXI AR changed or was withdrawn before arready");
      end

      // R handshake
      if (rvalid && rready) begin
        if (presenting_spurious) begin
          l2_spurious_sent++;
        end else if (!pending[rid]) begin
          fail($sformatf("R beat for ID %0d with no read outstanding in the L2 model", rid));
        end else begin
          pending[rid] = 1'b0;
          answered(address[rid][39:4]);
        end
        idle_r();
      end

      // AR handshake
      if (arvalid && arready) begin
        if (checks_on && (arlen != 8'd0 || arsize != 3'b100 || arburst != 2'b01 || arprot != 3'b001 || araddr[3:0] != 4'd0)) begin
          fail($sformatf("AR attributes len %0h size %0h burst %0h prot %0h addr %0h", arlen, arsize, arburst, arprot, araddr));
        end
        if (pending[arid]) begin
          fail($sformatf("second read on ID %0d while one is outstanding", arid));
        end
        pending[arid] = 1'b1;
        address[arid] = araddr;
        held[arid] = l2_hold_all || hold_requested(araddr[39:4]);
        // a held read returns the memory as it stood when the address was taken
        frozen[arid] = held[arid];
        snapshot[arid] = {read_word({araddr[39:4], 4'h8}, 1'b0), read_word({araddr[39:4], 4'h0}, 1'b0)};
        due[arid] = cycle + longint'($urandom_range(l2_latency_max, l2_latency_min));
        if (l2_latency_of.exists(araddr[39:4])) begin
          due[arid] = cycle + longint'(l2_latency_of[araddr[39:4]]);
        end
        l2_reads++;
        if (l2_reads_of.exists(araddr[39:4])) begin
          l2_reads_of[araddr[39:4]]++;
        end else begin
          l2_reads_of[araddr[39:4]] = 1;
        end
      end
      stalled_ar = arvalid && !arready;
      stalled_id = arid;
      stalled_address = araddr;

      if (l2_release) begin
        for (int i = 0; i < 16; i++) begin
          held[i] = 1'b0;
        end
        l2_release = 1'b0;
      end
      foreach (l2_release_beats[j]) begin
        for (int i = 0; i < 16; i++) begin
          if (pending[i] && address[i][39:4] == l2_release_beats[j]) begin
            held[i] = 1'b0;
          end
        end
      end
      l2_release_beats.delete();

      // next R beat: any due read, in random order across IDs
      if (!presenting) begin
        candidates.delete();
        for (int i = 0; i < 16; i++) begin
          if (pending[i] && !held[i] && due[i] <= cycle) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() != 0) begin
          if (l2_reorder != 0) begin
            present(candidates[$urandom_range(candidates.size() - 1, 0)]);
          end else begin
            int oldest;
            oldest = candidates[0];
            foreach (candidates[i]) begin
              if (due[candidates[i]] < due[oldest]) begin
                oldest = candidates[i];
              end
            end
            present(oldest);
          end
        end else if (l2_spurious_request > 0) begin
          for (int i = 0; i < 16; i++) begin
            if (!pending[i]) begin
              present(i);
              next_rresp = 2'b00;
              next_rlast = 1'b1;
              presenting_spurious = 1'b1;
              l2_spurious_request--;
              break;
            end
          end
        end
      end

      next_arready = ($urandom_range(99, 0) < l2_arready_percent);

      l2_outstanding = 0;
      l2_held = 0;
      for (int i = 0; i < 16; i++) begin
        l2_outstanding += pending[i];
        l2_held += pending[i] & held[i];
      end
      if (l2_outstanding != 0 || arvalid) begin
        l2_last_busy_cycle = cycle;
      end
    end

  end

  // outputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    arready = next_arready;
    rvalid = next_rvalid;
    rid = next_rid;
    rdata = next_rdata;
    rresp = next_rresp;
    rlast = next_rlast;
  end

endmodule
