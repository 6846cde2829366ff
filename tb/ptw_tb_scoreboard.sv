`timescale 1ns/1ps

module ptw_tb_scoreboard (
  input logic              clk,
  input logic [7:0]        quad_valid,
  input logic [7:0]        quad_ready,
  input logic [7:0][5:0]   quad_tag,
  input logic [7:0][1:0]   quad_ctx,
  input logic [7:0][31:0]  quad_base,
  input logic [7:0][3:0]   quad_width_log2,
  input logic [7:0][3:0]   quad_height_log2,
  input logic [7:0][3:0]   quad_tail_level,
  input logic [7:0][15:0]  quad_level,
  input logic [7:0][47:0]  quad_x,
  input logic [7:0][47:0]  quad_y,
  input logic [7:0]        xlat_valid,
  input logic [7:0][5:0]   xlat_tag,
  input logic [7:0][7:0]   xlat_status,
  input logic [7:0][95:0]  xlat_ppn,
  input logic [7:0][31:0]  xlat_attr
);

  import ptw_tb_pkg::*;

  // a page counts as cached this long after its translation returned
  localparam int INSTALL_MARGIN = 64;
  // with more pages than this missing in a slice, a fill may find the fill queue full
  localparam int CROWD_MARGIN = 8;
  // quads taken this soon after a conflicting one are not counted as plain hits
  localparam int CONFLICT_SHADOW = 16;

  typedef struct packed {
    logic [63:0]   accept_cycle;
    quad_t         quad;
    result_t [3:0] expect_a;
    result_t [3:0] expect_b;
    logic          eligible;
    logic          markable;
    logic          crowded;
    logic [15:0]   epoch;
    logic [7:0]    miss_pages;
  } record_t;

  record_t         records [bit [8:0]];
  longint unsigned cached_at [bit [52:0]];
  bit              counted [bit [52:0]];
  int              set_count [bit [27:0]];
  logic [15:0]     epoch [SLICES];
  longint unsigned last_conflict [SLICES];
  int              pending_pages [SLICES];
  bit              was_in_reset;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      epoch[s] = '0;
      last_conflict[s] = 0;
      pending_pages[s] = 0;
    end
    was_in_reset = 1'b0;
  end

  function automatic bit [52:0] page_key(input int s, input logic [1:0] ctx, input logic [31:0] vpn);
    return {epoch[s], 3'(s), ctx, vpn};
  endfunction

  function automatic bit [27:0] set_key(input int s, input logic [31:0] vpn);
    return {epoch[s], 3'(s), vpn[1:0], vpn[8:2]};
  endfunction

  function automatic string show(input result_t result);
    return $sformatf("%0d/%06h/%02h", result.status, result.ppn, result.attr);
  endfunction

  // an invalidate sweep in one slice: nothing counts as cached there any more
  function automatic void sweep(input int s);
    epoch[s]++;
  endfunction

  function automatic void sweep_all();
    for (int s = 0; s < SLICES; s++) begin
      epoch[s]++;
    end
  endfunction

  // quads in flight when the tables change may see either version
  function automatic void loosen_outstanding();
    foreach (records[key]) begin
      for (int p = 0; p < 4; p++) begin
        records[key].expect_b[p] = translate(records[key].quad, p, 1'b0);
      end
    end
  endfunction

  // as loosen_outstanding, but a second result already allowed is kept
  function automatic void widen_outstanding();
    foreach (records[key]) begin
      for (int p = 0; p < 4; p++) begin
        if (records[key].expect_a[p] == records[key].expect_b[p]) begin
          records[key].expect_b[p] = translate(records[key].quad, p, 1'b0);
        end
      end
    end
  endfunction

  function automatic void dump_outstanding();
    logic [31:0] vpn;
    foreach (records[key]) begin
      string pages;
      pages = "";
      for (int p = 0; p < 4; p++) begin
        if (probe_page(records[key].quad, p, vpn)) begin
          pages = {pages, $sformatf(" %08h", vpn)};
        end else begin
          pages = {pages, " range"};
        end
      end
      note($sformatf("outstanding: slice %0d tag %0d accepted at %0d, context %0d, pages%s", key[8:6], key[5:0],
                     records[key].accept_cycle, records[key].quad.ctx, pages));
    end
  endfunction

  function automatic void drop_all();
    records.delete();
    for (int s = 0; s < SLICES; s++) begin
      outstanding[s] = 0;
      pending_pages[s] = 0;
      epoch[s]++;
    end
  endfunction

  function automatic void accept(input int s);
    record_t     record;
    quad_t       quad;
    logic [31:0] vpn [4];
    bit          in_range [4];
    bit          unique_page [4];
    bit          conflict;
    bit          all_hit;
    int          pages;
    result_t     own;

    quad = '0;
    quad.ctx = quad_ctx[s];
    quad.base = quad_base[s];
    quad.width_log2 = quad_width_log2[s];
    quad.height_log2 = quad_height_log2[s];
    quad.tail_level = quad_tail_level[s];
    quad.level = quad_level[s];
    quad.x = quad_x[s];
    quad.y = quad_y[s];

    if (records.exists({3'(s), quad_tag[s]})) begin
      fail($sformatf("slice %0d: tag %0d offered again while outstanding", s, quad_tag[s]));
    end

    // A page is taken as cached in a slice when a quad of that slice returned it OK at least
    // INSTALL_MARGIN cycles ago, in the same sweep epoch, having been accepted with no table
    // change pending and with no fill queue at risk, and when its set has held at most two
    // pages returned OK since the sweep. A quad is a plain hit when all its pages are cached.
    conflict = 1'b0;
    all_hit = 1'b1;
    pages = 0;
    for (int p = 0; p < 4; p++) begin
      in_range[p] = probe_page(quad, p, vpn[p]);
      unique_page[p] = in_range[p];
      for (int q = 0; q < p; q++) begin
        if (in_range[q] && in_range[p] && vpn[q] == vpn[p]) begin
          unique_page[p] = 1'b0;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (!unique_page[p]) begin
        continue;
      end
      pages++;
      for (int q = 0; q < p; q++) begin
        if (unique_page[q] && vpn[q][1:0] == vpn[p][1:0]) begin
          conflict = 1'b1;
        end
      end
      if (!cached_at.exists(page_key(s, quad.ctx, vpn[p])) ||
          cached_at[page_key(s, quad.ctx, vpn[p])] + INSTALL_MARGIN > cycle ||
          set_count[set_key(s, vpn[p])] > 2) begin
        all_hit = 1'b0;
      end
    end

    record = '0;
    record.accept_cycle = cycle;
    record.quad = quad;
    // a quad split over several cycles delays those taken into the skid buffer behind it
    record.eligible = !conflict && all_hit && (last_conflict[s] == 0 || cycle > last_conflict[s] + CONFLICT_SHADOW);
    record.markable = !window_open;
    record.epoch = epoch[s];
    record.miss_pages = record.eligible ? 8'd0 : 8'(pages);
    if (conflict) begin
      last_conflict[s] = cycle;
    end

    for (int p = 0; p < 4; p++) begin
      record.expect_a[p] = translate(quad, p, 1'b0);
      record.expect_b[p] = window_open ? translate(quad, p, 1'b1) : record.expect_a[p];
    end

    // case quads carry the reference model's results; the bench's own model must agree
    if (presented[s].has_expect) begin
      if (presented[s].base != quad.base || presented[s].level != quad.level || presented[s].x != quad.x ||
          presented[s].y != quad.y || presented[s].ctx != quad.ctx) begin
        fail($sformatf("slice %0d: accepted quad is not the one the driver offered", s));
      end
      for (int p = 0; p < 4; p++) begin
        if (presented[s].expect_new[p] != record.expect_a[p] ||
            (window_open && presented[s].expect_old[p] != record.expect_b[p])) begin
          fail($sformatf("slice %0d probe %0d: bench model %s differs from the reference model %s", s, p,
                         show(record.expect_a[p]), show(presented[s].expect_new[p])));
        end
        record.expect_a[p] = presented[s].expect_new[p];
        record.expect_b[p] = presented[s].expect_old[p];
      end
    end

    // a crowded slice may drop installs, so what it translates then is not known to be cached
    pending_pages[s] += int'(record.miss_pages);
    record.crowded = pending_pages[s] > CROWD_MARGIN;
    if (record.crowded) begin
      foreach (records[key]) begin
        if (int'(key[8:6]) == s) begin
          records[key].crowded = 1'b1;
        end
      end
    end
    records[{3'(s), quad_tag[s]}] = record;
    outstanding[s]++;
    accepted[s]++;
  endfunction

  // two probes of one quad on one page share one lookup and one miss-table entry
  function automatic void same_page(input int s, input record_t record);
    logic [31:0] vpn [4];
    bit          in_range [4];
    result_t     result [4];
    for (int p = 0; p < 4; p++) begin
      in_range[p] = probe_page(record.quad, p, vpn[p]);
      result[p].status = xlat_status[s][2*p +: 2];
      result[p].ppn = xlat_ppn[s][24*p +: 24];
      result[p].attr = xlat_attr[s][8*p +: 8];
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (in_range[p] && in_range[q] && vpn[p] == vpn[q] && result[p] != result[q]) begin
          fail($sformatf("slice %0d tag %0d: probes %0d and %0d on page %08h returned %s and %s, but probes of one quad on one page must get one lookup, one miss-table entry at most and the same result",
                         s, xlat_tag[s], p, q, vpn[p], show(result[p]), show(result[q])));
        end
      end
    end
  endfunction

  // the quad of a slice that has waited longest, and how many quads taken after it have returned
  function automatic bit oldest_open(input int s, output logic [5:0] tag, output longint unsigned accept_cycle,
                                     output int overtaken);
    bit found;
    found = 1'b0;
    tag = '0;
    accept_cycle = 0;
    overtaken = 0;
    foreach (records[key]) begin
      if (int'(key[8:6]) == s && (!found || records[key].accept_cycle < accept_cycle)) begin
        found = 1'b1;
        tag = key[5:0];
        accept_cycle = records[key].accept_cycle;
      end
    end
    if (found) begin
      foreach (answered_accept[s][i]) begin
        if (answered_accept[s][i] > accept_cycle) begin
          overtaken++;
        end
      end
    end
    return found;
  endfunction

  function automatic void translated(input int s);
    record_t         record;
    result_t         result;
    logic [31:0]     vpn;
    longint unsigned latency;

    if (!records.exists({3'(s), xlat_tag[s]})) begin
      fail($sformatf("slice %0d: translation for tag %0d with no quad outstanding", s, xlat_tag[s]));
      return;
    end
    record = records[{3'(s), xlat_tag[s]}];
    records.delete({3'(s), xlat_tag[s]});
    outstanding[s]--;
    pending_pages[s] -= int'(record.miss_pages);
    answered_accept[s].push_back(record.accept_cycle);
    if (same_page_strict) begin
      same_page(s, record);
    end

    for (int p = 0; p < 4; p++) begin
      result.status = xlat_status[s][2*p +: 2];
      result.ppn = xlat_ppn[s][24*p +: 24];
      result.attr = xlat_attr[s][8*p +: 8];
      if (result != record.expect_a[p] && result != record.expect_b[p]) begin
        if (record.expect_a[p] == record.expect_b[p]) begin
          fail($sformatf("slice %0d tag %0d probe %0d: got %s, expected %s", s, xlat_tag[s], p, show(result),
                         show(record.expect_a[p])));
        end else begin
          fail($sformatf("slice %0d tag %0d probe %0d: got %s, expected %s or %s", s, xlat_tag[s], p, show(result),
                         show(record.expect_a[p]), show(record.expect_b[p])));
        end
      end
      // every page that may have been installed takes a way of its set
      if (result.status == ST_OK && record.epoch == epoch[s] && probe_page(record.quad, p, vpn)) begin
        if (!counted.exists(page_key(s, record.quad.ctx, vpn))) begin
          counted[page_key(s, record.quad.ctx, vpn)] = 1'b1;
          if (set_count.exists(set_key(s, vpn))) begin
            set_count[set_key(s, vpn)]++;
          end else begin
            set_count[set_key(s, vpn)] = 1;
          end
        end
        if (record.markable && !record.crowded && !window_open && !cached_at.exists(page_key(s, record.quad.ctx, vpn))) begin
          cached_at[page_key(s, record.quad.ctx, vpn)] = cycle;
        end
      end
    end

    latency = cycle - record.accept_cycle;
    if (record.eligible) begin
      hit_latency_count++;
      if (int'(latency) > hit_latency_max) begin
        hit_latency_max = int'(latency);
      end
      if (latency != 7) begin
        note($sformatf("slice %0d tag %0d: expected hit took %0d cycles (ctx %0d base %08h)", s, xlat_tag[s], latency,
                       record.quad.ctx, record.quad.base));
      end
      if (hit_latency_strict && latency != 7) begin
        fail($sformatf("slice %0d tag %0d: hit without bank conflict returned after %0d cycles", s, xlat_tag[s],
                       latency));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (clk_logic_in_reset && !was_in_reset) begin
      drop_all();
    end
    was_in_reset = clk_logic_in_reset;

    for (int s = 0; s < SLICES; s++) begin
      if (checks_on) begin
        if (!xlat_valid[s] && (xlat_tag[s] != 0 || xlat_status[s] != 0 || xlat_ppn[s] != 0 || xlat_attr[s] != 0)) begin
          fail($sformatf("slice %0d: xlat fields not zero while xlat_valid is 0", s));
        end
        if (clk_logic_in_reset && (quad_ready[s] || xlat_valid[s])) begin
          fail($sformatf("slice %0d: quad_ready %0b xlat_valid %0b while in reset", s, quad_ready[s], xlat_valid[s]));
        end
        if (quad_ready[s] && (ready_low_hold[s] || cycle < ready_low_until[s])) begin
          fail($sformatf("slice %0d: quad_ready high where it must be low", s));
        end
      end

      // before the first reset has acted the outputs are unknown, and a
      // netlist started from random state may show them high
      if (!clk_reset_acted) continue;
      if (xlat_valid[s] && !clk_logic_in_reset) begin
        translated(s);
      end
      if (quad_valid[s] && quad_ready[s]) begin
        accept(s);
      end
    end
  end

endmodule
