module ptw_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,

  // slice 0 quad and translation ports
  input  logic         quad0_valid,
  output logic         quad0_ready,
  input  logic [5:0]   quad0_tag,
  input  logic [1:0]   quad0_ctx,
  input  logic [31:0]  quad0_base,
  input  logic [3:0]   quad0_width_log2,
  input  logic [3:0]   quad0_height_log2,
  input  logic [3:0]   quad0_tail_level,
  input  logic [15:0]  quad0_level,
  input  logic [47:0]  quad0_x,
  input  logic [47:0]  quad0_y,
  output logic         xlat0_valid,
  output logic [5:0]   xlat0_tag,
  output logic [7:0]   xlat0_status,
  output logic [95:0]  xlat0_ppn,
  output logic [31:0]  xlat0_attr,

  // slice 1 quad and translation ports
  input  logic         quad1_valid,
  output logic         quad1_ready,
  input  logic [5:0]   quad1_tag,
  input  logic [1:0]   quad1_ctx,
  input  logic [31:0]  quad1_base,
  input  logic [3:0]   quad1_width_log2,
  input  logic [3:0]   quad1_height_log2,
  input  logic [3:0]   quad1_tail_level,
  input  logic [15:0]  quad1_level,
  input  logic [47:0]  quad1_x,
  input  logic [47:0]  quad1_y,
  output logic         xlat1_valid,
  output logic [5:0]   xlat1_tag,
  output logic [7:0]   xlat1_status,
  output logic [95:0]  xlat1_ppn,
  output logic [31:0]  xlat1_attr,

  // slice 2 quad and translation ports
  input  logic         quad2_valid,
  output logic         quad2_ready,
  input  logic [5:0]   quad2_tag,
  input  logic [1:0]   quad2_ctx,
  input  logic [31:0]  quad2_base,
  input  logic [3:0]   quad2_width_log2,
  input  logic [3:0]   quad2_height_log2,
  input  logic [3:0]   quad2_tail_level,
  input  logic [15:0]  quad2_level,
  input  logic [47:0]  quad2_x,
  input  logic [47:0]  quad2_y,
  output logic         xlat2_valid,
  output logic [5:0]   xlat2_tag,
  output logic [7:0]   xlat2_status,
  output logic [95:0]  xlat2_ppn,
  output logic [31:0]  xlat2_attr,

  // slice 3 quad and translation ports
  input  logic         quad3_valid,
  output logic         quad3_ready,
  input  logic [5:0]   quad3_tag,
  input  logic [1:0]   quad3_ctx,
  input  logic [31:0]  quad3_base,
  input  logic [3:0]   quad3_width_log2,
  input  logic [3:0]   quad3_height_log2,
  input  logic [3:0]   quad3_tail_level,
  input  logic [15:0]  quad3_level,
  input  logic [47:0]  quad3_x,
  input  logic [47:0]  quad3_y,
  output logic         xlat3_valid,
  output logic [5:0]   xlat3_tag,
  output logic [7:0]   xlat3_status,
  output logic [95:0]  xlat3_ppn,
  output logic [31:0]  xlat3_attr,

  // slice 4 quad and translation ports
  input  logic         quad4_valid,
  output logic         quad4_ready,
  input  logic [5:0]   quad4_tag,
  input  logic [1:0]   quad4_ctx,
  input  logic [31:0]  quad4_base,
  input  logic [3:0]   quad4_width_log2,
  input  logic [3:0]   quad4_height_log2,
  input  logic [3:0]   quad4_tail_level,
  input  logic [15:0]  quad4_level,
  input  logic [47:0]  quad4_x,
  input  logic [47:0]  quad4_y,
  output logic         xlat4_valid,
  output logic [5:0]   xlat4_tag,
  output logic [7:0]   xlat4_status,
  output logic [95:0]  xlat4_ppn,
  output logic [31:0]  xlat4_attr,

  // slice 5 quad and translation ports
  input  logic         quad5_valid,
  output logic         quad5_ready,
  input  logic [5:0]   quad5_tag,
  input  logic [1:0]   quad5_ctx,
  input  logic [31:0]  quad5_base,
  input  logic [3:0]   quad5_width_log2,
  input  logic [3:0]   quad5_height_log2,
  input  logic [3:0]   quad5_tail_level,
  input  logic [15:0]  quad5_level,
  input  logic [47:0]  quad5_x,
  input  logic [47:0]  quad5_y,
  output logic         xlat5_valid,
  output logic [5:0]   xlat5_tag,
  output logic [7:0]   xlat5_status,
  output logic [95:0]  xlat5_ppn,
  output logic [31:0]  xlat5_attr,

  // slice 6 quad and translation ports
  input  logic         quad6_valid,
  output logic         quad6_ready,
  input  logic [5:0]   quad6_tag,
  input  logic [1:0]   quad6_ctx,
  input  logic [31:0]  quad6_base,
  input  logic [3:0]   quad6_width_log2,
  input  logic [3:0]   quad6_height_log2,
  input  logic [3:0]   quad6_tail_level,
  input  logic [15:0]  quad6_level,
  input  logic [47:0]  quad6_x,
  input  logic [47:0]  quad6_y,
  output logic         xlat6_valid,
  output logic [5:0]   xlat6_tag,
  output logic [7:0]   xlat6_status,
  output logic [95:0]  xlat6_ppn,
  output logic [31:0]  xlat6_attr,

  // slice 7 quad and translation ports
  input  logic         quad7_valid,
  output logic         quad7_ready,
  input  logic [5:0]   quad7_tag,
  input  logic [1:0]   quad7_ctx,
  input  logic [31:0]  quad7_base,
  input  logic [3:0]   quad7_width_log2,
  input  logic [3:0]   quad7_height_log2,
  input  logic [3:0]   quad7_tail_level,
  input  logic [15:0]  quad7_level,
  input  logic [47:0]  quad7_x,
  input  logic [47:0]  quad7_y,
  output logic         xlat7_valid,
  output logic [5:0]   xlat7_tag,
  output logic [7:0]   xlat7_status,
  output logic [95:0]  xlat7_ppn,
  output logic [31:0]  xlat7_attr,

  // AXI4 read channels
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
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // resets
  logic       link_rst_n;
  logic       link_ring_rst_n;
  logic       core_rst_n;
  logic       core_ring_rst_n;
  logic [7:0] slice_rst_n;
  logic [7:0] slice_ring_rst_n;

  ptw_reset_dist u_reset (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .link_rst_n       (link_rst_n),
    .link_ring_rst_n  (link_ring_rst_n),
    .core_rst_n       (core_rst_n),
    .core_ring_rst_n  (core_ring_rst_n)
  );

  // register ring: top node, then slices 0 to 7
  logic [8:0]      ring_valid;
  logic [8:0][7:0] ring_data;
  logic            walker_enable;
  logic [3:0][27:0] table_base;
  logic            cmd_invalidate;
  logic            unexpected_beat;

  ptw_top_regs u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (core_ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .walker_enable  (walker_enable),
    .table_base0    (table_base[0]),
    .table_base1    (table_base[1]),
    .table_base2    (table_base[2]),
    .table_base3    (table_base[3]),
    .cmd_invalidate (cmd_invalidate),
    .axi_unexpected (unexpected_beat)
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data = ring_data[8];

  // links beside each slice's pins, and miss queues at the walker
  logic [7:0]       miss_valid;
  logic [7:0][1:0]  miss_ctx;
  logic [7:0][31:0] miss_vpn;
  logic [7:0]       miss_credit;
  logic [7:0]       fill_valid;
  logic [7:0][1:0]  fill_ctx;
  logic [7:0][31:0] fill_vpn;
  logic [7:0][1:0]  fill_status;
  logic [7:0][23:0] fill_ppn;
  logic [7:0][7:0]  fill_attr;
  logic [7:0]       fill_install;
  logic [7:0]       link_miss_valid;
  logic [7:0][33:0] link_miss_key;
  logic [7:0]       link_credit;
  logic             link_fill_valid;
  logic [68:0]      link_fill_word;
  logic [7:0]       head_valid;
  logic [7:0][33:0] head_key;
  logic [7:0]       pop;

  for (genvar slice = 0; slice < 8; slice++) begin : g_link
    ptw_link u_link (
      .clk              (clk),
      .ring_clk         (ring_clk),
      .reset_in_n       (link_rst_n),
      .ring_reset_in_n  (link_ring_rst_n),
      .slice_rst_n      (slice_rst_n[slice]),
      .slice_ring_rst_n (slice_ring_rst_n[slice]),
      .miss_valid       (miss_valid[slice]),
      .miss_ctx         (miss_ctx[slice]),
      .miss_vpn         (miss_vpn[slice]),
      .miss_credit      (miss_credit[slice]),
      .link_miss_valid  (link_miss_valid[slice]),
      .link_miss_key    (link_miss_key[slice]),
      .link_credit      (link_credit[slice]),
      .link_fill_valid  (link_fill_valid),
      .link_fill_word   (link_fill_word),
      .fill_valid       (fill_valid[slice]),
      .fill_ctx         (fill_ctx[slice]),
      .fill_vpn         (fill_vpn[slice]),
      .fill_status      (fill_status[slice]),
      .fill_ppn         (fill_ppn[slice]),
      .fill_attr        (fill_attr[slice]),
      .fill_install     (fill_install[slice])
    );

    ptw_miss_queue u_queue (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .link_miss_valid (link_miss_valid[slice]),
      .link_miss_key   (link_miss_key[slice]),
      .link_credit     (link_credit[slice]),
      .head_valid      (head_valid[slice]),
      .head_key        (head_key[slice]),
      .pop             (pop[slice])
    );
  end

  // walker
  logic              request_ready;
  logic              request_pass;
  logic              request_repeat;
  logic              request_valid;
  logic [33:0]       request_key;
  logic              issue_valid;
  logic [3:0]        issue_id;
  logic [35:0]       issue_addr;
  logic              accept_valid;
  logic [3:0]        accept_id;
  logic              beat_valid;
  logic [3:0]        beat_id;
  logic [73:0]       beat_data;
  logic [1:0]        beat_resp;
  logic              beat_last;
  logic              stale_mark;
  logic              done_valid;
  logic [3:0]        done_slot;
  logic [33:0]       done_key;
  logic [33:0]       done_result;
  logic              done_stale;
  logic              release_valid;
  logic [3:0]        release_slot;

  ptw_walk_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (request_ready),
    .pass          (request_pass),
    .head_valid    (head_valid),
    .head_key      (head_key),
    .pop           (pop),
    .request_valid (request_valid),
    .request_key   (request_key),
    .request_repeat (request_repeat)
  );

  ptw_walker u_walker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (walker_enable),
    .invalidate      (cmd_invalidate),
    .table_base      (table_base),
    .request_ready   (request_ready),
    .request_pass    (request_pass),
    .request_repeat  (request_repeat),
    .request_valid   (request_valid),
    .request_key     (request_key),
    .issue_valid     (issue_valid),
    .issue_id        (issue_id),
    .issue_addr      (issue_addr),
    .accept_valid    (accept_valid),
    .accept_id       (accept_id),
    .beat_valid      (beat_valid),
    .beat_id         (beat_id),
    .beat_data       (beat_data),
    .beat_resp       (beat_resp),
    .beat_last       (beat_last),
    .unexpected_beat (unexpected_beat),
    .stale_mark      (stale_mark),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_key        (done_key),
    .done_result     (done_result),
    .done_stale      (done_stale),
    .release_valid   (release_valid),
    .release_slot    (release_slot)
  );

  // AXI4 read master
  ptw_axi_read u_axi (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_early_n  (link_rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_id     (issue_id),
    .issue_addr   (issue_addr),
    .accept_valid (accept_valid),
    .accept_id    (accept_id),
    .beat_valid   (beat_valid),
    .beat_id      (beat_id),
    .beat_data    (beat_data),
    .beat_resp    (beat_resp),
    .beat_last    (beat_last),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // fill broadcast
  ptw_fill_broadcast u_fill (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .stale_mark    (stale_mark),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_key      (done_key),
    .done_result   (done_result),
    .done_stale    (done_stale),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .fill_valid    (link_fill_valid),
    .fill_word     (link_fill_word)
  );

  // scan chains of the top's own logic are stitched by the flow
  assign scan_out[71:64] = '0;

  // slices
  ptw_slice u_slice0 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (slice_rst_n[0]),
    .ring_rst_n       (slice_ring_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .quad_valid       (quad0_valid),
    .quad_ready       (quad0_ready),
    .quad_tag         (quad0_tag),
    .quad_ctx         (quad0_ctx),
    .quad_base        (quad0_base),
    .quad_width_log2  (quad0_width_log2),
    .quad_height_log2 (quad0_height_log2),
    .quad_tail_level  (quad0_tail_level),
    .quad_level       (quad0_level),
    .quad_x           (quad0_x),
    .quad_y           (quad0_y),
    .xlat_valid       (xlat0_valid),
    .xlat_tag         (xlat0_tag),
    .xlat_status      (xlat0_status),
    .xlat_ppn         (xlat0_ppn),
    .xlat_attr        (xlat0_attr),
    .miss_valid       (miss_valid[0]),
    .miss_ctx         (miss_ctx[0]),
    .miss_vpn         (miss_vpn[0]),
    .miss_credit      (miss_credit[0]),
    .fill_valid       (fill_valid[0]),
    .fill_ctx         (fill_ctx[0]),
    .fill_vpn         (fill_vpn[0]),
    .fill_status      (fill_status[0]),
    .fill_ppn         (fill_ppn[0]),
    .fill_attr        (fill_attr[0]),
    .fill_install     (fill_install[0]),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_data     (ring_data[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_data    (ring_data[1])
  );

  ptw_slice u_slice1 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (slice_rst_n[1]),
    .ring_rst_n       (slice_ring_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .quad_valid       (quad1_valid),
    .quad_ready       (quad1_ready),
    .quad_tag         (quad1_tag),
    .quad_ctx         (quad1_ctx),
    .quad_base        (quad1_base),
    .quad_width_log2  (quad1_width_log2),
    .quad_height_log2 (quad1_height_log2),
    .quad_tail_level  (quad1_tail_level),
    .quad_level       (quad1_level),
    .quad_x           (quad1_x),
    .quad_y           (quad1_y),
    .xlat_valid       (xlat1_valid),
    .xlat_tag         (xlat1_tag),
    .xlat_status      (xlat1_status),
    .xlat_ppn         (xlat1_ppn),
    .xlat_attr        (xlat1_attr),
    .miss_valid       (miss_valid[1]),
    .miss_ctx         (miss_ctx[1]),
    .miss_vpn         (miss_vpn[1]),
    .miss_credit      (miss_credit[1]),
    .fill_valid       (fill_valid[1]),
    .fill_ctx         (fill_ctx[1]),
    .fill_vpn         (fill_vpn[1]),
    .fill_status      (fill_status[1]),
    .fill_ppn         (fill_ppn[1]),
    .fill_attr        (fill_attr[1]),
    .fill_install     (fill_install[1]),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_data    (ring_data[2])
  );

  ptw_slice u_slice2 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (slice_rst_n[2]),
    .ring_rst_n       (slice_ring_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .quad_valid       (quad2_valid),
    .quad_ready       (quad2_ready),
    .quad_tag         (quad2_tag),
    .quad_ctx         (quad2_ctx),
    .quad_base        (quad2_base),
    .quad_width_log2  (quad2_width_log2),
    .quad_height_log2 (quad2_height_log2),
    .quad_tail_level  (quad2_tail_level),
    .quad_level       (quad2_level),
    .quad_x           (quad2_x),
    .quad_y           (quad2_y),
    .xlat_valid       (xlat2_valid),
    .xlat_tag         (xlat2_tag),
    .xlat_status      (xlat2_status),
    .xlat_ppn         (xlat2_ppn),
    .xlat_attr        (xlat2_attr),
    .miss_valid       (miss_valid[2]),
    .miss_ctx         (miss_ctx[2]),
    .miss_vpn         (miss_vpn[2]),
    .miss_credit      (miss_credit[2]),
    .fill_valid       (fill_valid[2]),
    .fill_ctx         (fill_ctx[2]),
    .fill_vpn         (fill_vpn[2]),
    .fill_status      (fill_status[2]),
    .fill_ppn         (fill_ppn[2]),
    .fill_attr        (fill_attr[2]),
    .fill_install     (fill_install[2]),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_data    (ring_data[3])
  );

  ptw_slice u_slice3 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (slice_rst_n[3]),
    .ring_rst_n       (slice_ring_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .quad_valid       (quad3_valid),
    .quad_ready       (quad3_ready),
    .quad_tag         (quad3_tag),
    .quad_ctx         (quad3_ctx),
    .quad_base        (quad3_base),
    .quad_width_log2  (quad3_width_log2),
    .quad_height_log2 (quad3_height_log2),
    .quad_tail_level  (quad3_tail_level),
    .quad_level       (quad3_level),
    .quad_x           (quad3_x),
    .quad_y           (quad3_y),
    .xlat_valid       (xlat3_valid),
    .xlat_tag         (xlat3_tag),
    .xlat_status      (xlat3_status),
    .xlat_ppn         (xlat3_ppn),
    .xlat_attr        (xlat3_attr),
    .miss_valid       (miss_valid[3]),
    .miss_ctx         (miss_ctx[3]),
    .miss_vpn         (miss_vpn[3]),
    .miss_credit      (miss_credit[3]),
    .fill_valid       (fill_valid[3]),
    .fill_ctx         (fill_ctx[3]),
    .fill_vpn         (fill_vpn[3]),
    .fill_status      (fill_status[3]),
    .fill_ppn         (fill_ppn[3]),
    .fill_attr        (fill_attr[3]),
    .fill_install     (fill_install[3]),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_data    (ring_data[4])
  );

  ptw_slice u_slice4 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (slice_rst_n[4]),
    .ring_rst_n       (slice_ring_rst_n[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32]),
    .quad_valid       (quad4_valid),
    .quad_ready       (quad4_ready),
    .quad_tag         (quad4_tag),
    .quad_ctx         (quad4_ctx),
    .quad_base        (quad4_base),
    .quad_width_log2  (quad4_width_log2),
    .quad_height_log2 (quad4_height_log2),
    .quad_tail_level  (quad4_tail_level),
    .quad_level       (quad4_level),
    .quad_x           (quad4_x),
    .quad_y           (quad4_y),
    .xlat_valid       (xlat4_valid),
    .xlat_tag         (xlat4_tag),
    .xlat_status      (xlat4_status),
    .xlat_ppn         (xlat4_ppn),
    .xlat_attr        (xlat4_attr),
    .miss_valid       (miss_valid[4]),
    .miss_ctx         (miss_ctx[4]),
    .miss_vpn         (miss_vpn[4]),
    .miss_credit      (miss_credit[4]),
    .fill_valid       (fill_valid[4]),
    .fill_ctx         (fill_ctx[4]),
    .fill_vpn         (fill_vpn[4]),
    .fill_status      (fill_status[4]),
    .fill_ppn         (fill_ppn[4]),
    .fill_attr        (fill_attr[4]),
    .fill_install     (fill_install[4]),
    .ring_in_valid    (ring_valid[4]),
    .ring_in_data     (ring_data[4]),
    .ring_out_valid   (ring_valid[5]),
    .ring_out_data    (ring_data[5])
  );

  ptw_slice u_slice5 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (slice_rst_n[5]),
    .ring_rst_n       (slice_ring_rst_n[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40]),
    .quad_valid       (quad5_valid),
    .quad_ready       (quad5_ready),
    .quad_tag         (quad5_tag),
    .quad_ctx         (quad5_ctx),
    .quad_base        (quad5_base),
    .quad_width_log2  (quad5_width_log2),
    .quad_height_log2 (quad5_height_log2),
    .quad_tail_level  (quad5_tail_level),
    .quad_level       (quad5_level),
    .quad_x           (quad5_x),
    .quad_y           (quad5_y),
    .xlat_valid       (xlat5_valid),
    .xlat_tag         (xlat5_tag),
    .xlat_status      (xlat5_status),
    .xlat_ppn         (xlat5_ppn),
    .xlat_attr        (xlat5_attr),
    .miss_valid       (miss_valid[5]),
    .miss_ctx         (miss_ctx[5]),
    .miss_vpn         (miss_vpn[5]),
    .miss_credit      (miss_credit[5]),
    .fill_valid       (fill_valid[5]),
    .fill_ctx         (fill_ctx[5]),
    .fill_vpn         (fill_vpn[5]),
    .fill_status      (fill_status[5]),
    .fill_ppn         (fill_ppn[5]),
    .fill_attr        (fill_attr[5]),
    .fill_install     (fill_install[5]),
    .ring_in_valid    (ring_valid[5]),
    .ring_in_data     (ring_data[5]),
    .ring_out_valid   (ring_valid[6]),
    .ring_out_data    (ring_data[6])
  );

  ptw_slice u_slice6 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (slice_rst_n[6]),
    .ring_rst_n       (slice_ring_rst_n[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48]),
    .quad_valid       (quad6_valid),
    .quad_ready       (quad6_ready),
    .quad_tag         (quad6_tag),
    .quad_ctx         (quad6_ctx),
    .quad_base        (quad6_base),
    .quad_width_log2  (quad6_width_log2),
    .quad_height_log2 (quad6_height_log2),
    .quad_tail_level  (quad6_tail_level),
    .quad_level       (quad6_level),
    .quad_x           (quad6_x),
    .quad_y           (quad6_y),
    .xlat_valid       (xlat6_valid),
    .xlat_tag         (xlat6_tag),
    .xlat_status      (xlat6_status),
    .xlat_ppn         (xlat6_ppn),
    .xlat_attr        (xlat6_attr),
    .miss_valid       (miss_valid[6]),
    .miss_ctx         (miss_ctx[6]),
    .miss_vpn         (miss_vpn[6]),
    .miss_credit      (miss_credit[6]),
    .fill_valid       (fill_valid[6]),
    .fill_ctx         (fill_ctx[6]),
    .fill_vpn         (fill_vpn[6]),
    .fill_status      (fill_status[6]),
    .fill_ppn         (fill_ppn[6]),
    .fill_attr        (fill_attr[6]),
    .fill_install     (fill_install[6]),
    .ring_in_valid    (ring_valid[6]),
    .ring_in_data     (ring_data[6]),
    .ring_out_valid   (ring_valid[7]),
    .ring_out_data    (ring_data[7])
  );

  ptw_slice u_slice7 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (slice_rst_n[7]),
    .ring_rst_n       (slice_ring_rst_n[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:56]),
    .scan_out         (scan_out[63:56]),
    .quad_valid       (quad7_valid),
    .quad_ready       (quad7_ready),
    .quad_tag         (quad7_tag),
    .quad_ctx         (quad7_ctx),
    .quad_base        (quad7_base),
    .quad_width_log2  (quad7_width_log2),
    .quad_height_log2 (quad7_height_log2),
    .quad_tail_level  (quad7_tail_level),
    .quad_level       (quad7_level),
    .quad_x           (quad7_x),
    .quad_y           (quad7_y),
    .xlat_valid       (xlat7_valid),
    .xlat_tag         (xlat7_tag),
    .xlat_status      (xlat7_status),
    .xlat_ppn         (xlat7_ppn),
    .xlat_attr        (xlat7_attr),
    .miss_valid       (miss_valid[7]),
    .miss_ctx         (miss_ctx[7]),
    .miss_vpn         (miss_vpn[7]),
    .miss_credit      (miss_credit[7]),
    .fill_valid       (fill_valid[7]),
    .fill_ctx         (fill_ctx[7]),
    .fill_vpn         (fill_vpn[7]),
    .fill_status      (fill_status[7]),
    .fill_ppn         (fill_ppn[7]),
    .fill_attr        (fill_attr[7]),
    .fill_install     (fill_install[7]),
    .ring_in_valid    (ring_valid[7]),
    .ring_in_data     (ring_data[7]),
    .ring_out_valid   (ring_valid[8]),
    .ring_out_data    (ring_data[8])
  );

endmodule
