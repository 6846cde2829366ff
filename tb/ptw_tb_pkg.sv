`timescale 1ns/1ps

package ptw_tb_pkg;

  localparam int SLICES = 8;

  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_FAULT = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;
  localparam logic [1:0] ST_RANGE = 2'd3;

  typedef struct packed {
    logic [1:0]  status;
    logic [23:0] ppn;
    logic [7:0]  attr;
  } result_t;

  typedef struct packed {
    logic [1:0]       ctx;
    logic [31:0]      base;
    logic [3:0]       width_log2;
    logic [3:0]       height_log2;
    logic [3:0]       tail_level;
    logic [15:0]      level;
    logic [47:0]      x;
    logic [47:0]      y;
    logic             has_expect;
    result_t [3:0]    expect_new;
    result_t [3:0]    expect_old;
  } quad_t;

  typedef struct packed {
    logic [1:0]  ctx;
    logic [31:0] base;
    logic [3:0]  width_log2;
    logic [3:0]  height_log2;
    logic [3:0]  tail_level;
  } resource_t;

  // run state
  longint unsigned cycle = 0;
  int              errors = 0;
  bit              clk_logic_in_reset = 1'b1;
  bit              clk_reset_acted = 1'b0;
  bit              checks_on = 1'b0;

  // L2 memory: 64-bit words by PA[39:3], error flags by 16-byte beat PA[39:4]
  bit [63:0] mem [bit [36:0]];
  bit [2:0]  beat_flags [bit [35:0]];
  bit [27:0] table_base [4] = '{default: '0};
  bit [39:0] next_table = 40'h40_0000_0000;

  // tables as they stood before the change that opened the window
  bit [63:0] mem_old [bit [36:0]];
  bit [27:0] base_old [4] = '{default: '0};
  bit        window_open = 1'b0;

  // traffic from the test program to the quad drivers
  quad_t quad_queue [SLICES][$];
  int    offer_percent [SLICES] = '{default: 100};
  quad_t presented [SLICES];
  bit    driver_offering [SLICES] = '{default: 1'b0};

  // L2 model controls
  int         l2_latency_min = 2;
  int         l2_latency_max = 12;
  int         l2_arready_percent = 100;
  int         l2_reorder = 1;
  bit         l2_hold_all = 1'b0;
  bit         l2_release = 1'b0;
  bit [35:0]  l2_hold_beats [$];
  bit [35:0]  l2_release_beats [$];
  int         l2_spurious_request = 0;
  int         l2_spurious_sent = 0;
  int         l2_outstanding = 0;
  int         l2_reads = 0;
  int         l2_held = 0;
  int unsigned l2_reads_of [bit [35:0]];
  longint unsigned l2_last_busy_cycle = 0;
  // fixed latency of the reads of a beat, by PA[39:4]
  int         l2_latency_of [bit [35:0]];
  // words written by PA[39:3] once a read of their beat has been answered
  bit [63:0]  l2_answer_writes [bit [36:0]];

  // scoreboard figures
  int outstanding [SLICES] = '{default: 0};
  int accepted [SLICES] = '{default: 0};
  // quad_ready must stay low until this cycle, or while held
  longint unsigned ready_low_until [SLICES] = '{default: 0};
  bit              ready_low_hold [SLICES] = '{default: 1'b0};

  int hit_latency_max = 0;
  int hit_latency_count = 0;
  bit hit_latency_strict = 1'b0;

  // probes of one quad on one page must return one result
  bit same_page_strict = 1'b0;
  // accept cycles of the quads answered, by slice
  longint unsigned answered_accept [SLICES][$];

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // page formation

  function automatic int level_log(input int size_log2, input int level);
    return (size_log2 > level) ? size_log2 - level : 0;
  endfunction

  function automatic logic [31:0] level_pages(input int w, input int h, input int level);
    int gw;
    int gh;
    gw = level_log(w, level);
    gh = level_log(h, level);
    gw = (gw > 0) ? gw - 1 : 0;
    gh = (gh > 0) ? gh - 1 : 0;
    return 32'd4 << (gw + gh);
  endfunction

  function automatic logic [31:0] level_offset(input int w, input int h, input int level);
    logic [31:0] total;
    total = '0;
    for (int i = 0; i < level; i++) begin
      total += level_pages(w, h, i);
    end
    return total;
  endfunction

  // returns 0 for a range-faulted probe
  function automatic bit form_page(input logic [31:0] base, input int w, input int h, input int tail,
                                   input int level, input int x, input int y, output logic [31:0] vpn);
    int wl;
    int hl;
    int gw;
    vpn = '0;
    if (w > 12 || h > 12) begin
      return 1'b0;
    end
    wl = level_log(w, level);
    hl = level_log(h, level);
    gw = (wl > 0) ? wl - 1 : 0;
    if (x >= (1 << wl) || y >= (1 << hl)) begin
      return 1'b0;
    end
    if (level >= tail) begin
      if (level - tail >= 8) begin
        return 1'b0;
      end
      vpn = base + level_offset(w, h, tail);
      return 1'b1;
    end
    vpn = base + level_offset(w, h, level) + 32'(4 * (((y >> 1) << gw) + (x >> 1))) + 32'(2 * (y & 1)) + 32'(x & 1);
    return 1'b1;
  endfunction

  function automatic bit probe_page(input quad_t quad, input int p, output logic [31:0] vpn);
    return form_page(quad.base, int'(quad.width_log2), int'(quad.height_log2), int'(quad.tail_level),
                     int'(quad.level[4*p +: 4]), int'(quad.x[12*p +: 12]), int'(quad.y[12*p +: 12]), vpn);
  endfunction

  // walk

  function automatic bit [63:0] read_word(input bit [39:0] address, input bit old);
    bit [36:0] index;
    index = address[39:3];
    if (old) begin
      return mem_old.exists(index) ? mem_old[index] : 64'd0;
    end
    return mem.exists(index) ? mem[index] : 64'd0;
  endfunction

  function automatic result_t walk(input logic [1:0] ctx, input logic [31:0] vpn, input bit old);
    result_t result;
    bit [39:0] table_address;
    bit [39:0] address;
    bit [63:0] entry;
    bit [10:0] index;
    result = '0;
    table_address = {old ? base_old[ctx] : table_base[ctx], 12'd0};
    for (int level = 0; level < 3; level++) begin
      index = (level == 0) ? {1'b0, vpn[31:22]} : (level == 1) ? vpn[21:11] : vpn[10:0];
      address = table_address + {26'd0, index, 3'd0};
      if (beat_flags.exists(address[39:4]) && beat_flags[address[39:4]] != 3'd0) begin
        result.status = ST_ERROR;
        return result;
      end
      entry = read_word(address, old);
      if (!entry[0]) begin
        result.status = ST_FAULT;
        return result;
      end
      table_address = {entry[39:12], 12'd0};
    end
    result.status = ST_OK;
    result.ppn = entry[39:16];
    result.attr = entry[47:40];
    return result;
  endfunction

  function automatic result_t translate(input quad_t quad, input int p, input bit old);
    logic [31:0] vpn;
    result_t result;
    result = '0;
    if (!probe_page(quad, p, vpn)) begin
      result.status = ST_RANGE;
      return result;
    end
    return walk(quad.ctx, vpn, old);
  endfunction

  // table building

  function automatic void write_word(input bit [39:0] address, input bit [63:0] data);
    mem[address[39:3]] = data;
  endfunction

  function automatic bit [39:0] allocate_table();
    bit [39:0] address;
    address = next_table;
    next_table += 40'h4000;
    return address;
  endfunction

  function automatic bit [39:0] directory(input bit [39:0] table_address, input bit [10:0] index);
    bit [39:0] address;
    bit [63:0] entry;
    bit [39:0] child;
    address = table_address + {26'd0, index, 3'd0};
    entry = read_word(address, 1'b0);
    if (entry[0]) begin
      return {entry[39:12], 12'd0};
    end
    child = allocate_table();
    write_word(address, {24'd0, child[39:12], 11'd0, 1'b1});
    return child;
  endfunction

  function automatic bit [39:0] leaf_address(input logic [1:0] ctx, input logic [31:0] vpn);
    bit [39:0] level2;
    bit [39:0] level3;
    level2 = directory({table_base[ctx], 12'd0}, {1'b0, vpn[31:22]});
    level3 = directory(level2, vpn[21:11]);
    return level3 + {26'd0, vpn[10:0], 3'd0};
  endfunction

  function automatic logic [23:0] default_ppn(input logic [1:0] ctx, input logic [31:0] vpn);
    logic [31:0] hash;
    hash = (vpn * 32'h9E37_79B1) ^ ({30'd0, ctx} * 32'h5BD1_E995) ^ (vpn >> 7);
    return hash[23:0];
  endfunction

  function automatic void map_page(input logic [1:0] ctx, input logic [31:0] vpn, input logic [23:0] ppn,
                                   input logic [7:0] attr);
    write_word(leaf_address(ctx, vpn), {16'd0, attr, ppn, 15'd0, 1'b1});
  endfunction

  function automatic void unmap_page(input logic [1:0] ctx, input logic [31:0] vpn);
    write_word(leaf_address(ctx, vpn), 64'hFFFF_0000_0000_FFFE);
  endfunction

  function automatic logic [31:0] resource_pages(input resource_t resource);
    return level_offset(int'(resource.width_log2), int'(resource.height_log2), int'(resource.tail_level)) + 32'd1;
  endfunction

  // every page of a resource mapped, but for those that the hash leaves out
  function automatic void map_resource(input resource_t resource, input int unmapped_one_in);
    logic [31:0] pages;
    logic [31:0] vpn;
    pages = resource_pages(resource);
    for (int unsigned i = 0; i < pages; i++) begin
      vpn = resource.base + i;
      if (unmapped_one_in > 0 && ((vpn * 32'd2654435761) >> 9) % unmapped_one_in == 0) begin
        continue;
      end
      map_page(resource.ctx, vpn, default_ppn(resource.ctx, vpn), vpn[7:0] ^ 8'h5A);
    end
  endfunction

  function automatic void open_window();
    mem_old = mem;
    base_old = table_base;
    window_open = 1'b1;
  endfunction

  function automatic void close_window();
    window_open = 1'b0;
  endfunction

  // quad building

  function automatic quad_t make_quad(input resource_t resource);
    quad_t quad;
    quad = '0;
    quad.ctx = resource.ctx;
    quad.base = resource.base;
    quad.width_log2 = resource.width_log2;
    quad.height_log2 = resource.height_log2;
    quad.tail_level = resource.tail_level;
    return quad;
  endfunction

  function automatic void set_probe(inout quad_t quad, input int p, input int level, input int x, input int y);
    quad.level[4*p +: 4] = 4'(level);
    quad.x[12*p +: 12] = 12'(x);
    quad.y[12*p +: 12] = 12'(y);
  endfunction

  function automatic int level_width(input resource_t resource, input int level);
    return 1 << level_log(int'(resource.width_log2), level);
  endfunction

  function automatic int level_height(input resource_t resource, input int level);
    return 1 << level_log(int'(resource.height_log2), level);
  endfunction

  // a 2x2 footprint at a random place of a level below the tail: four banks
  function automatic quad_t footprint_quad(input resource_t resource, input int level);
    quad_t quad;
    int x;
    int y;
    int width;
    int height;
    quad = make_quad(resource);
    width = level_width(resource, level);
    height = level_height(resource, level);
    x = (width > 1) ? int'($urandom_range(width - 2, 0)) : 0;
    y = (height > 1) ? int'($urandom_range(height - 2, 0)) : 0;
    set_probe(quad, 0, level, x, y);
    set_probe(quad, 1, level, x + 1, y);
    set_probe(quad, 2, level, x, y + 1);
    set_probe(quad, 3, level, x + 1, y + 1);
    return quad;
  endfunction

  function automatic quad_t random_quad(input resource_t resource);
    quad_t quad;
    int level;
    quad = make_quad(resource);
    for (int p = 0; p < 4; p++) begin
      level = int'($urandom_range(int'(resource.tail_level) + 1, 0));
      set_probe(quad, p, level, int'($urandom_range(level_width(resource, level) - 1, 0)),
                int'($urandom_range(level_height(resource, level) - 1, 0)));
    end
    return quad;
  endfunction

  // four probes on one page
  function automatic quad_t duplicate_quad(input resource_t resource);
    quad_t quad;
    int level;
    int x;
    int y;
    quad = make_quad(resource);
    level = int'($urandom_range(int'(resource.tail_level), 0));
    x = int'($urandom_range(level_width(resource, level) - 1, 0));
    y = int'($urandom_range(level_height(resource, level) - 1, 0));
    for (int p = 0; p < 4; p++) begin
      set_probe(quad, p, level, x, y);
    end
    return quad;
  endfunction

  // a quad whose probe p lands on the page base + offset, using a 1x1 resource
  function automatic quad_t page_quad(input logic [1:0] ctx, input logic [31:0] vpn);
    resource_t resource;
    quad_t quad;
    resource = '{ctx: ctx, base: vpn, width_log2: 4'd0, height_log2: 4'd0, tail_level: 4'd15};
    quad = make_quad(resource);
    return quad;
  endfunction

  function automatic bit queues_empty();
    for (int s = 0; s < SLICES; s++) begin
      if (quad_queue[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int outstanding_total();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += outstanding[s];
    end
    return total;
  endfunction

endpackage
