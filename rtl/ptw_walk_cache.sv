module ptw_walk_cache (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic [33:11] lookup_key,
  output logic        level1_hit,
  output logic        level2_hit,
  output logic [27:0] hit_base,

  input  logic        insert_valid,
  input  logic        insert_level2,
  input  logic [33:11] insert_key,
  input  logic [27:0] insert_base
);

  // An entry's tag is {level 2, ctx, VPN prefix}. A level-1 entry keeps
  // VPN[31:22] in the top of the prefix and zeros below.
  function automatic logic [23:0] tag_of(input logic level2, input logic [1:0] ctx, input logic [31:11] vpn);
    logic [20:0] prefix;
    prefix = level2 ? vpn[31:11] : {vpn[31:22], 11'd0};
    return {level2, ctx, prefix};
  endfunction

  logic [15:0]       entry_valid_q;
  logic [15:0][23:0] entry_tag_q;
  logic [15:0][27:0] entry_base_q;
  logic [15:0]       written_q;
  logic [15:0]       write_onehot;

  // lookup compare
  // A level-1 entry holds zeros below VPN[22], so its low prefix bits need
  // no compare.
  logic [15:0] compare1;
  logic [15:0] compare2;

  for (genvar entry = 0; entry < 16; entry++) begin : g_lookup
    logic [23:0] tag;
    logic        upper_equal;
    logic        lower_equal;

    assign tag = entry_tag_q[entry];
    assign upper_equal = tag[22:11] == lookup_key[33:22];
    assign lower_equal = tag[10:0] == lookup_key[21:11];
    assign compare1[entry] = entry_valid_q[entry] && !tag[23] && upper_equal;
    assign compare2[entry] = entry_valid_q[entry] && tag[23] && upper_equal && lower_equal;
  end

  logic [15:0] hit1_q;
  logic [15:0] hit2_q;

  always_ff @(posedge clk) begin
    hit1_q <= compare1;
    hit2_q <= compare2;
  end

  // lookup select, a cycle later
  // Hits on an entry that was cleared or replaced at the last edge are
  // dropped, since the entry no longer holds the tag that matched. A level-2
  // hit wins over a level-1 hit.
  logic [15:0] hit1;
  logic [15:0] hit2;
  logic [15:0] hit_select;

  assign hit1 = hit1_q & entry_valid_q & ~written_q;
  assign hit2 = hit2_q & entry_valid_q & ~written_q;
  assign level1_hit = |hit1;
  assign level2_hit = |hit2;
  assign hit_select = level2_hit ? hit2 : hit1;

  always_comb begin
    hit_base = '0;
    for (int entry = 0; entry < 16; entry++) begin
      hit_base = hit_base | (hit_select[entry] ? entry_base_q[entry] : '0);
    end
  end

  // insert compare against every entry and the write in progress
  logic        stage1_valid_q;
  logic [23:0] stage1_tag_q;
  logic [27:0] stage1_base_q;
  logic        stage2_valid_q;
  logic [23:0] stage2_tag_q;
  logic [27:0] stage2_base_q;
  logic [15:0] stage2_match_q;
  logic        stage2_forward_q;
  logic [15:0] stage1_match;
  logic        stage1_forward;
  logic        duplicate;
  logic        write;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      stage1_match[entry] = entry_valid_q[entry] && entry_tag_q[entry] == stage1_tag_q;
    end
  end

  assign stage1_forward = write && stage2_tag_q == stage1_tag_q;
  assign duplicate = |(stage2_match_q & entry_valid_q & ~written_q) || stage2_forward_q;
  assign write = stage2_valid_q && !duplicate && !clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= insert_valid && !clear;
      stage2_valid_q <= stage1_valid_q && !clear;
    end
  end

  always_ff @(posedge clk) begin
    stage1_tag_q <= tag_of(insert_level2, insert_key[33:32], insert_key[31:11]);
    stage1_base_q <= insert_base;
    stage2_tag_q <= stage1_tag_q;
    stage2_base_q <= stage1_base_q;
    stage2_match_q <= stage1_match;
    stage2_forward_q <= stage1_forward;
  end

  // round-robin replacement
  logic [3:0] victim_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
    end else if (clear) begin
      victim_q <= '0;
    end else if (write) begin
      victim_q <= victim_q + 4'd1;
    end
  end

  always_comb begin
    write_onehot = '0;
    write_onehot[victim_q] = write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      written_q <= '0;
    end else begin
      written_q <= write_onehot;
      if (clear) begin
        entry_valid_q <= '0;
      end else begin
        entry_valid_q <= entry_valid_q | write_onehot;
      end
    end
  end

  // entries
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic gated_clk;

    ptw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [23:0] tag_q;
    logic [27:0] base_q;

    always_ff @(posedge gated_clk) begin
      tag_q <= stage2_tag_q;
      base_q <= stage2_base_q;
    end

    assign entry_tag_q[entry] = tag_q;
    assign entry_base_q[entry] = base_q;
  end

  // Checks start once a reset has been seen, since a random start state
  // breaks them before the first reset reaches this block.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // the insert path must never leave two entries with one tag
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int entry = 0; entry < 16; entry++) begin
        for (int other = entry + 1; other < 16; other++) begin
          assert (!(entry_valid_q[entry] && entry_valid_q[other] && entry_tag_q[entry] == entry_tag_q[other]))
            else $error("walk cache holds a tag twice");
        end
      end
    end
  end

endmodule
