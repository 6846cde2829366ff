module ptw_walker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              invalidate,
  input  logic [3:0][27:0]  table_base,

  output logic              request_ready,
  output logic              request_pass,
  input  logic              request_repeat,
  input  logic              request_valid,
  input  logic [33:0]       request_key,

  output logic              issue_valid,
  output logic [3:0]        issue_id,
  output logic [35:0]       issue_addr,
  input  logic              accept_valid,
  input  logic [3:0]        accept_id,

  input  logic              beat_valid,
  input  logic [3:0]        beat_id,
  input  logic [73:0]       beat_data,
  input  logic [1:0]        beat_resp,
  input  logic              beat_last,
  output logic              unexpected_beat,

  output logic              stale_mark,
  output logic              done_valid,
  output logic [3:0]        done_slot,
  output logic [33:0]       done_key,
  output logic [33:0]       done_result,
  output logic              done_stale,
  input  logic              release_valid,
  input  logic [3:0]        release_slot
);

  localparam logic [1:0] PHASE_BUILD = 2'd0;
  localparam logic [1:0] PHASE_ISSUE = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;
  localparam logic [1:0] PHASE_DONE = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // read credits: the AXI port register and its four-entry queue
  localparam logic [2:0] READ_CREDITS = 3'd5;

  // table index of a level
  function automatic logic [10:0] level_index(input logic [1:0] level, input logic [31:0] vpn);
    case (level)
      2'd1: return {1'b0, vpn[31:22]};
      2'd2: return vpn[21:11];
      default: return vpn[10:0];
    endcase
  endfunction

  // entry address {addr[39:3]} = {base, 12'b0} + 8 * index
  function automatic logic [36:0] entry_address(input logic [27:0] base, input logic [10:0] index);
    return {base + {26'd0, index[10:9]}, index[8:0]};
  endfunction

  // lowest set bit
  function automatic logic [15:0] first_one(input logic [15:0] vector);
    logic [15:0] result;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = vector[bit_index] && (vector & ((16'd1 << bit_index) - 16'd1)) == 16'd0;
    end
    return result;
  endfunction

  // bits above the set bit of a one-hot vector
  function automatic logic [15:0] above(input logic [15:0] onehot);
    logic [15:0] result;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result[bit_index] = (onehot & ((16'd1 << bit_index) - 16'd1)) != 16'd0;
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result = result | (onehot[bit_index] ? 4'(bit_index) : 4'd0);
    end
    return result;
  endfunction

  // configuration and commands, registered at the walker
  logic enable_q;
  logic invalidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      invalidate_q <= 1'b0;
    end else begin
      enable_q <= enable;
      invalidate_q <= invalidate;
    end
  end

  // bases change in the cycle in which enable_q does
  logic [3:0][27:0] table_base_q;

  always_ff @(posedge clk) begin
    table_base_q <= table_base;
  end

  // walk slots
  logic [15:0]       slot_valid_q;
  logic [15:0][1:0]  slot_phase_q;
  logic [15:0]       slot_outstanding_q;
  logic [15:0]       slot_stale_q;
  logic [15:0][33:0] slot_key_q;
  logic [15:0][1:0]  slot_level_q;
  logic [15:0][35:0] slot_address_q;
  logic [15:0]       slot_half_q;

  logic [15:0] allocate_onehot;
  logic [15:0] build_onehot;
  logic [15:0] pick_onehot;
  logic [15:0] response_onehot;
  logic [15:0] release_onehot;
  logic [15:0] accept_onehot;
  logic [15:0] beat_onehot;

  logic [36:0] build_payload;
  logic [1:0]  build_level;
  logic [36:0] response_payload;
  logic [1:0]  response_level;
  logic        response_done;
  logic         insert_valid;
  logic         insert_level2;
  logic [33:11] insert_key;
  logic [27:0]  insert_base;

  // request stage 1: compare against every slot and the walk cache
  logic        stage1_valid_q;
  logic        stage1_merge_only_q;
  logic [33:0] stage1_key_q;
  logic [27:0] stage1_base_q;
  logic [15:0] stage1_match;
  logic        stage1_forward;
  logic        request_has_slot;

  logic        stage2_valid_q;
  logic        stage2_merge_only_q;
  logic [33:0] stage2_key_q;
  logic [27:0] stage2_base_q;
  logic        stage2_stale_q;
  logic [15:0] stage2_match_q;
  logic        stage2_forward_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= request_valid;
    end
  end

  // The table base is taken with the request, so that a walk taken before the reload that follows
  // ring_rst_n starts from the base that was in force, not from the reset's base 0.
  always_ff @(posedge clk) begin
    stage1_key_q <= request_key;
    stage1_base_q <= table_base_q[request_key[33:32]];
    stage1_merge_only_q <= !request_has_slot;
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      stage1_match[slot] = slot_valid_q[slot] && slot_key_q[slot] == stage1_key_q;
    end
  end

  assign stage1_forward = stage2_valid_q && stage2_key_q == stage1_key_q;

  // request stage 2: merge or allocate
  // A walk allocated at the last edge was not yet in the slots when stage 1
  // compared, so the forward match stands in for it.
  logic [15:0] last_allocate_q;
  logic [15:0] merge_candidates;
  logic        merge;
  logic        allocate;
  logic [15:0] free_first;
  logic [3:0]  allocate_index;
  logic        level1_hit;
  logic        level2_hit;
  logic [27:0] hit_base;

  assign merge_candidates = stage2_match_q | (stage2_forward_q ? last_allocate_q : '0);
  assign merge = |(merge_candidates & slot_valid_q & ~slot_stale_q);
  assign allocate = stage2_valid_q && !merge && !stage2_merge_only_q;
  assign free_first = first_one(~slot_valid_q);
  assign allocate_index = encode(free_first);
  assign allocate_onehot = allocate ? free_first : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      last_allocate_q <= '0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
      last_allocate_q <= allocate_onehot;
    end
  end

  // A lookup made before a clear used old directory entries, so the request
  // is marked stale when the clear falls between its stages.
  always_ff @(posedge clk) begin
    stage2_key_q <= stage1_key_q;
    stage2_base_q <= stage1_base_q;
    stage2_merge_only_q <= stage1_merge_only_q;
    stage2_stale_q <= invalidate_q;
    stage2_match_q <= stage1_match;
    stage2_forward_q <= stage1_forward;
  end

  ptw_walk_cache u_walk_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (invalidate_q),
    .lookup_key    (stage1_key_q[33:11]),
    .level1_hit    (level1_hit),
    .level2_hit    (level2_hit),
    .hit_base      (hit_base),
    .insert_valid  (insert_valid),
    .insert_level2 (insert_level2),
    .insert_key    (insert_key),
    .insert_base   (insert_base)
  );

  // request stage 3: first read address
  logic        stage3_valid_q;
  logic [3:0]  stage3_slot_q;
  logic [1:0]  stage3_level_q;
  logic [10:0] stage3_index_q;
  logic [27:0] stage3_base_q;
  logic [1:0]  start_level;
  logic [27:0] start_base;

  always_comb begin
    if (level2_hit) begin
      start_level = 2'd3;
      start_base = hit_base;
    end else if (level1_hit) begin
      start_level = 2'd2;
      start_base = hit_base;
    end else begin
      start_level = 2'd1;
      start_base = stage2_base_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    stage3_slot_q <= allocate_index;
    stage3_level_q <= start_level;
    stage3_index_q <= level_index(start_level, stage2_key_q[31:0]);
    stage3_base_q <= start_base;
  end

  assign build_payload = entry_address(stage3_base_q, stage3_index_q);
  assign build_level = stage3_level_q;

  always_comb begin
    build_onehot = '0;
    build_onehot[stage3_slot_q] = stage3_valid_q;
  end

  // free slots for requests not yet in stage 1
  logic [4:0]  free_count_q;
  logic [1:0]  requests_ahead;
  logic        request_seen;
  logic        request_merges;

  assign requests_ahead = {1'b0, stage1_valid_q} + {1'b0, stage2_valid_q};
  assign request_has_slot = free_count_q > {3'd0, requests_ahead};

  // With every slot taken, a request that can merge is still taken. Stage 1 compares the arbiter's
  // key of the last cycle every cycle, so a choice held for a cycle with nothing taken has been
  // compared, and the compare stays off the path back to the queues. One whose walk is freed at
  // its broadcast or made stale before stage 2 is dropped there: the fill has answered its slice,
  // or the slice sends it again after the invalidate, which reaches the top first. A compared
  // request that cannot merge passes its turn, so the arbiter tries the next queue.
  assign request_seen = request_repeat && !stage1_valid_q;
  assign request_merges = request_seen && |(stage1_match & ~slot_stale_q);
  assign request_ready = enable_q && (request_has_slot || request_merges);
  assign request_pass = enable_q && !request_has_slot && request_seen && !request_merges;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= 5'd16;
    end else begin
      free_count_q <= free_count_q - {4'd0, allocate} + {4'd0, release_valid};
    end
  end

  // read pick, round robin over slots waiting to read
  logic [15:0] pick_request;
  logic [15:0] pick_mask_q;
  logic [15:0] pick_above;
  logic [15:0] pick_first;
  logic        pick_now;
  logic [2:0]  credit_q;
  logic        pick_valid_q;
  logic [15:0] pick_onehot_q;
  logic [3:0]  pick_index_q;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      pick_request[slot] = slot_valid_q[slot] && slot_phase_q[slot] == PHASE_ISSUE;
    end
  end

  assign pick_above = pick_request & pick_mask_q;
  assign pick_first = first_one(pick_above != '0 ? pick_above : pick_request);
  assign pick_now = pick_request != '0 && credit_q != 3'd0;
  assign pick_onehot = pick_now ? pick_first : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_mask_q <= '0;
      credit_q <= READ_CREDITS;
      pick_valid_q <= 1'b0;
    end else begin
      if (pick_now) begin
        pick_mask_q <= above(pick_first);
      end
      credit_q <= credit_q - {2'd0, pick_now} + {2'd0, accept_valid};
      pick_valid_q <= pick_now;
    end
  end

  always_ff @(posedge clk) begin
    pick_onehot_q <= pick_first;
    pick_index_q <= encode(pick_first);
  end

  // read issue register; the picked slot's address holds while it waits
  logic        issue_valid_q;
  logic [3:0]  issue_id_q;
  logic [35:0] issue_addr_q;
  logic [35:0] pick_address;

  always_comb begin
    pick_address = '0;
    for (int slot = 0; slot < 16; slot++) begin
      pick_address = pick_address | (pick_onehot_q[slot] ? slot_address_q[slot] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= pick_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_id_q <= pick_index_q;
    issue_addr_q <= pick_address;
  end

  assign issue_valid = issue_valid_q;
  assign issue_id = issue_id_q;
  assign issue_addr = issue_addr_q;

  // response stage 1: check the beat's ID, pick the entry and the next index
  logic         response_valid_q;
  logic [3:0]   response_slot_q;
  logic         response_error_q;
  logic [47:12] response_entry_q;
  logic         response_present_q;
  logic [1:0]   response_level_q;
  logic [10:0]  response_index_q;
  logic [33:0]  response_key_q;
  logic         response_stale_q;
  logic         unexpected_q;
  logic         beat_expected;
  logic         beat_high;
  logic [1:0]   beat_level;
  logic [33:0]  beat_key;

  always_comb begin
    beat_onehot = '0;
    beat_onehot[beat_id] = 1'b1;
    accept_onehot = '0;
    accept_onehot[accept_id] = accept_valid;
  end

  assign beat_expected = slot_outstanding_q[beat_id];
  assign beat_high = slot_half_q[beat_id];
  assign beat_level = slot_level_q[beat_id];
  assign beat_key = slot_key_q[beat_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      unexpected_q <= 1'b0;
      slot_outstanding_q <= '0;
    end else begin
      response_valid_q <= beat_valid && beat_expected;
      unexpected_q <= beat_valid && !beat_expected;
      slot_outstanding_q <= (slot_outstanding_q & ~(beat_valid ? beat_onehot : '0)) | accept_onehot;
    end
  end

  always_ff @(posedge clk) begin
    response_slot_q <= beat_id;
    response_error_q <= beat_resp != 2'b00 || !beat_last;
    response_entry_q <= beat_high ? beat_data[73:38] : beat_data[36:1];
    response_present_q <= beat_high ? beat_data[37] : beat_data[0];
    response_level_q <= beat_level;
    response_index_q <= level_index(beat_level + 2'd1, beat_key[31:0]);
    response_key_q <= beat_key;
    response_stale_q <= slot_stale_q[beat_id] || invalidate_q;
  end

  assign unexpected_beat = unexpected_q;

  // response stage 2: end the walk or read the next level
  always_comb begin
    response_done = 1'b1;
    response_level = response_level_q;
    response_payload = '0;
    if (response_error_q) begin
      response_payload[33:32] = STATUS_ERROR;
    end else if (!response_present_q) begin
      response_payload[33:32] = STATUS_FAULT;
    end else if (response_level_q == 2'd3) begin
      response_payload[33:32] = STATUS_OK;
      response_payload[31:24] = response_entry_q[47:40];
      response_payload[23:0] = response_entry_q[39:16];
    end else begin
      response_done = 1'b0;
      response_level = response_level_q + 2'd1;
      response_payload = entry_address(response_entry_q[39:12], response_index_q);
    end
  end

  always_comb begin
    response_onehot = '0;
    response_onehot[response_slot_q] = response_valid_q;
  end

  assign insert_valid = response_valid_q && !response_done && !response_stale_q && !invalidate_q;
  assign insert_level2 = response_level_q == 2'd2;
  assign insert_key = response_key_q[33:11];
  assign insert_base = response_entry_q[39:12];

  assign done_valid = response_valid_q && response_done;
  assign done_slot = response_slot_q;
  assign done_key = response_key_q;
  assign done_result = response_payload[33:0];
  assign done_stale = response_stale_q || invalidate_q;
  assign stale_mark = invalidate_q;

  // slot state
  always_comb begin
    release_onehot = '0;
    release_onehot[release_slot] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_phase_q <= '0;
      slot_stale_q <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (allocate_onehot[slot]) begin
          slot_valid_q[slot] <= 1'b1;
          slot_phase_q[slot] <= PHASE_BUILD;
        end else if (release_onehot[slot]) begin
          slot_valid_q[slot] <= 1'b0;
        end else if (build_onehot[slot]) begin
          slot_phase_q[slot] <= PHASE_ISSUE;
        end else if (pick_onehot[slot]) begin
          slot_phase_q[slot] <= PHASE_WAIT;
        end else if (response_onehot[slot]) begin
          slot_phase_q[slot] <= response_done ? PHASE_DONE : PHASE_ISSUE;
        end
        if (invalidate_q) begin
          slot_stale_q[slot] <= 1'b1;
        end else if (allocate_onehot[slot]) begin
          slot_stale_q[slot] <= stage2_stale_q;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic key_clk;
    logic payload_clk;

    ptw_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (allocate_onehot[slot]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    ptw_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (build_onehot[slot] || (response_onehot[slot] && !response_done)),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    logic [33:0] key_q;
    logic [36:0] payload_q;
    logic [1:0]  level_q;

    always_ff @(posedge key_clk) begin
      key_q <= stage2_key_q;
    end

    // a slot never builds and takes a response in one cycle; a finished walk
    // leaves its result to the fill broadcast and keeps its last address
    always_ff @(posedge payload_clk) begin
      payload_q <= build_onehot[slot] ? build_payload : response_payload;
      level_q <= build_onehot[slot] ? build_level : response_level;
    end

    assign slot_key_q[slot] = key_q;
    assign slot_level_q[slot] = level_q;
    assign slot_address_q[slot] = payload_q[36:1];
    assign slot_half_q[slot] = payload_q[0];
  end

  // Checks start once a reset has been seen, since a random start state
  // breaks them before the first reset reaches this block.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(allocate && slot_valid_q == '1))
        else $error("walk allocated with no free slot");
      assert (!(response_valid_q && slot_phase_q[response_slot_q] != PHASE_WAIT))
        else $error("response for a slot not waiting");
      assert (!(release_valid && slot_phase_q[release_slot] != PHASE_DONE))
        else $error("fill for a slot not done");
    end
  end

endmodule
