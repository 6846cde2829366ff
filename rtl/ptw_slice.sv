module ptw_slice #(
  parameter int REPLAY_DEPTH = 12
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        quad_valid,
  output logic        quad_ready,
  input  logic [5:0]  quad_tag,
  input  logic [1:0]  quad_ctx,
  input  logic [31:0] quad_base,
  input  logic [3:0]  quad_width_log2,
  input  logic [3:0]  quad_height_log2,
  input  logic [3:0]  quad_tail_level,
  input  logic [15:0] quad_level,
  input  logic [47:0] quad_x,
  input  logic [47:0] quad_y,

  output logic        xlat_valid,
  output logic [5:0]  xlat_tag,
  output logic [7:0]  xlat_status,
  output logic [95:0] xlat_ppn,
  output logic [31:0] xlat_attr,

  output logic        miss_valid,
  output logic [1:0]  miss_ctx,
  output logic [31:0] miss_vpn,
  input  logic        miss_credit,

  input  logic        fill_valid,
  input  logic [1:0]  fill_ctx,
  input  logic [31:0] fill_vpn,
  input  logic [1:0]  fill_status,
  input  logic [23:0] fill_ppn,
  input  logic [7:0]  fill_attr,
  input  logic        fill_install,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  // Scan chains are stitched by the flow, so the chain outputs are tied off here and scan_in has
  // no load until then.
  assign scan_out = 8'd0;

  // register file and ring node
  logic        slice_enable;
  logic        cmd_invalidate;
  logic        cmd_bist_start;
  logic        cmd_bist_abort;
  logic        report_busy;
  logic        report_done;
  logic        report_pass;
  logic        report_aborted;
  logic [7:0]  report_fail;
  logic [6:0]  report_fail_row;
  logic [2:0]  report_fail_macro;

  ptw_slice_regs u_regs (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_enable    (slice_enable),
    .cmd_invalidate  (cmd_invalidate),
    .cmd_bist_start  (cmd_bist_start),
    .cmd_bist_abort  (cmd_bist_abort),
    .bist_busy       (report_busy),
    .bist_done       (report_done),
    .bist_pass       (report_pass),
    .bist_aborted    (report_aborted),
    .bist_fail       (report_fail),
    .bist_fail_row   (report_fail_row),
    .bist_fail_macro (report_fail_macro)
  );

  // IN
  logic        hold;
  logic        allow;
  logic        bubble;
  logic        direct;
  logic        return_valid;
  logic        skid_valid;
  logic        in_valid;
  logic [5:0]  in_tag;
  logic [1:0]  in_ctx;
  logic [31:0] in_base;
  logic [3:0]  in_width_log2;
  logic [3:0]  in_height_log2;
  logic [3:0]  in_tail_level;
  logic [15:0] in_level;
  logic [47:0] in_x;
  logic [47:0] in_y;

  ptw_slice_intake #(
    .DEPTH (REPLAY_DEPTH)
  ) u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_tag         (quad_tag),
    .quad_ctx         (quad_ctx),
    .quad_base        (quad_base),
    .quad_width_log2  (quad_width_log2),
    .quad_height_log2 (quad_height_log2),
    .quad_tail_level  (quad_tail_level),
    .quad_level       (quad_level),
    .quad_x           (quad_x),
    .quad_y           (quad_y),
    .hold             (hold),
    .allow            (allow),
    .bubble           (bubble),
    .direct           (direct),
    .release_entry    (return_valid),
    .skid_valid       (skid_valid),
    .in_valid         (in_valid),
    .in_tag           (in_tag),
    .in_ctx           (in_ctx),
    .in_base          (in_base),
    .in_width_log2    (in_width_log2),
    .in_height_log2   (in_height_log2),
    .in_tail_level    (in_tail_level),
    .in_level         (in_level),
    .in_x             (in_x),
    .in_y             (in_y)
  );

  // FORM1 and FORM2
  logic             f1_valid;
  logic             f_valid;
  logic [5:0]       f_tag;
  logic [1:0]       f_ctx;
  logic [3:0]       f_range;
  logic [3:0][31:0] f_vpn;

  ptw_slice_page_form u_page_form (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (!hold),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .in_ctx         (in_ctx),
    .in_base        (in_base),
    .in_width_log2  (in_width_log2),
    .in_height_log2 (in_height_log2),
    .in_tail_level  (in_tail_level),
    .in_level       (in_level),
    .in_x           (in_x),
    .in_y           (in_y),
    .f1_valid       (f1_valid),
    .f_valid        (f_valid),
    .f_tag          (f_tag),
    .f_ctx          (f_ctx),
    .f_range        (f_range),
    .f_vpn          (f_vpn)
  );

  // MERGE
  logic             m_valid;
  logic             m_first;
  logic             m_last;
  logic [5:0]       m_tag;
  logic [1:0]       m_ctx;
  logic [3:0]       m_active;
  logic [3:0]       m_range;
  logic [3:0][31:0] m_vpn;
  logic [3:0][1:0]  m_leader;
  logic [3:0]       m_bank_read;
  logic [3:0][3:0]  m_bank_lane;

  ptw_slice_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .f_valid     (f_valid),
    .f_tag       (f_tag),
    .f_ctx       (f_ctx),
    .f_range     (f_range),
    .f_vpn       (f_vpn),
    .hold        (hold),
    .m_valid     (m_valid),
    .m_first     (m_first),
    .m_last      (m_last),
    .m_tag       (m_tag),
    .m_ctx       (m_ctx),
    .m_active    (m_active),
    .m_range     (m_range),
    .m_vpn       (m_vpn),
    .m_leader    (m_leader),
    .m_bank_read (m_bank_read),
    .m_bank_lane (m_bank_lane)
  );

  // READ and CMP
  logic             install_valid;
  logic [33:0]      install_key;
  logic [31:0]      install_data;
  logic             install_way;
  logic             install_done;
  logic             sweep_active;
  logic [6:0]       sweep_row;
  logic             sweep_write;
  logic             bist_active;
  logic             bist_ce;
  logic             bist_we;
  logic [6:0]       bist_addr;
  logic [63:0]      bist_wdata;
  logic [511:0]     bist_rdata;
  logic             r_valid;
  logic             c_valid;
  logic             c_first;
  logic             c_last;
  logic [5:0]       c_tag;
  logic [1:0]       c_ctx;
  logic [3:0]       c_active;
  logic [3:0]       c_range;
  logic [3:0]       c_hit;
  logic [3:0][31:0] c_data;
  logic [3:0][31:0] c_vpn;
  logic [3:0][1:0]  c_leader;

  ptw_slice_lookup u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .m_valid       (m_valid),
    .m_first       (m_first),
    .m_last        (m_last),
    .m_tag         (m_tag),
    .m_ctx         (m_ctx),
    .m_active      (m_active),
    .m_range       (m_range),
    .m_vpn         (m_vpn),
    .m_leader      (m_leader),
    .m_bank_read   (m_bank_read),
    .m_bank_lane   (m_bank_lane),
    .install_valid (install_valid),
    .install_key   (install_key),
    .install_data  (install_data),
    .install_way   (install_way),
    .install_done  (install_done),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .sweep_write   (sweep_write),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (bist_rdata),
    .r_valid       (r_valid),
    .c_valid       (c_valid),
    .c_first       (c_first),
    .c_last        (c_last),
    .c_tag         (c_tag),
    .c_ctx         (c_ctx),
    .c_active      (c_active),
    .c_range       (c_range),
    .c_hit         (c_hit),
    .c_data        (c_data),
    .c_vpn         (c_vpn),
    .c_leader      (c_leader)
  );

  // fill input and install queue
  logic             arrival_valid;
  logic [33:0]      arrival_key;
  logic [33:0]      arrival_result;
  logic             arrival_take;
  logic [15:0]      arrival_entry;
  logic             arrival_install_ok;
  logic [3:0]       lane_lookup;
  logic [3:0][33:0] lane_key;
  logic [3:0]       lane_held;
  logic [3:0]       lane_queued;
  logic [3:0]       lane_found;
  logic [3:0][33:0] lane_result;
  logic [3:0]       lane_wait;
  logic [3:0][3:0]  lane_index;
  logic             retry_valid;
  logic [33:0]      retry_key;
  logic             retry_found;
  logic [33:0]      retry_result;
  logic             retry_wait;
  logic [3:0]       retry_index;
  logic [3:0]       queue_count;
  logic             queue_empty;

  ptw_slice_fill_queue u_fill_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_ctx           (fill_ctx),
    .fill_vpn           (fill_vpn),
    .fill_status        (fill_status),
    .fill_ppn           (fill_ppn),
    .fill_attr          (fill_attr),
    .fill_install       (fill_install),
    .arrival_valid      (arrival_valid),
    .arrival_key        (arrival_key),
    .arrival_result     (arrival_result),
    .arrival_take       (arrival_take),
    .arrival_install_ok (arrival_install_ok),
    .lane_key           (lane_key),
    .lane_held          (lane_held),
    .lane_queued        (lane_queued),
    .lane_found         (lane_found),
    .lane_result        (lane_result),
    .retry_key          (retry_key),
    .retry_found        (retry_found),
    .retry_result       (retry_result),
    .install_valid      (install_valid),
    .install_key        (install_key),
    .install_data       (install_data),
    .install_way        (install_way),
    .install_done       (install_done),
    .sweep_write        (sweep_write),
    .sweep_row          (sweep_row),
    .invalidate         (cmd_invalidate),
    .count              (queue_count),
    .empty              (queue_empty)
  );

  // miss table and miss link
  logic miss_empty;

  ptw_slice_miss_table u_miss_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_lookup     (lane_lookup),
    .lane_key        (lane_key),
    .lane_leader     (c_leader),
    .lane_queued     (lane_queued),
    .lane_held       (lane_held),
    .lane_wait       (lane_wait),
    .lane_index      (lane_index),
    .retry_lookup    (retry_valid && !arrival_take),
    .retry_key       (retry_key),
    .retry_found     (retry_found),
    .retry_wait      (retry_wait),
    .retry_index     (retry_index),
    .fill_valid      (arrival_valid),
    .fill_key        (arrival_key),
    .fill_take       (arrival_take),
    .fill_entry      (arrival_entry),
    .fill_install_ok (arrival_install_ok),
    .invalidate      (cmd_invalidate),
    .empty           (miss_empty),
    .miss_valid      (miss_valid),
    .miss_ctx        (miss_ctx),
    .miss_vpn        (miss_vpn),
    .miss_credit     (miss_credit)
  );

  // replay buffer
  logic                          write_valid;
  logic [3:0]                    write_mask;
  logic [3:0][1:0]               write_state;
  logic [3:0][33:0]              write_data;
  logic [1:0]                    retry_state;
  logic [33:0]                   retry_data;
  logic                          return_enable;
  logic [5:0]                    return_tag;
  logic [3:0][33:0]              return_result;
  logic [$clog2(REPLAY_DEPTH):0] complete_count;
  logic                          replay_empty;

  ptw_slice_replay #(
    .DEPTH (REPLAY_DEPTH)
  ) u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_first    (c_first),
    .write_last     (c_last),
    .write_tag      (c_tag),
    .write_mask     (write_mask),
    .write_state    (write_state),
    .write_data     (write_data),
    .write_leader   (c_leader),
    .fill_take      (arrival_take),
    .fill_entry     (arrival_entry),
    .fill_result    (arrival_result),
    .retry_valid    (retry_valid),
    .retry_key      (retry_key),
    .retry_state    (retry_state),
    .retry_data     (retry_data),
    .return_enable  (return_enable),
    .return_valid   (return_valid),
    .return_tag     (return_tag),
    .return_result  (return_result),
    .complete_count (complete_count),
    .empty          (replay_empty)
  );

  // RESOLVE and OUT
  ptw_slice_resolve u_resolve (
    .clk           (clk),
    .rst_n         (rst_n),
    .c_valid       (c_valid),
    .c_first       (c_first),
    .c_last        (c_last),
    .c_tag         (c_tag),
    .c_ctx         (c_ctx),
    .c_active      (c_active),
    .c_range       (c_range),
    .c_hit         (c_hit),
    .c_data        (c_data),
    .c_vpn         (c_vpn),
    .c_leader      (c_leader),
    .lane_lookup   (lane_lookup),
    .lane_key      (lane_key),
    .lane_found    (lane_found),
    .lane_result   (lane_result),
    .lane_wait     (lane_wait),
    .lane_index    (lane_index),
    .retry_found   (retry_found),
    .retry_result  (retry_result),
    .retry_wait    (retry_wait),
    .retry_index   (retry_index),
    .retry_state   (retry_state),
    .retry_data    (retry_data),
    .write_valid   (write_valid),
    .write_mask    (write_mask),
    .write_state   (write_state),
    .write_data    (write_data),
    .return_enable (return_enable),
    .return_valid  (return_valid),
    .return_tag    (return_tag),
    .return_result (return_result),
    .direct        (direct),
    .xlat_valid    (xlat_valid),
    .xlat_tag      (xlat_tag),
    .xlat_status   (xlat_status),
    .xlat_ppn      (xlat_ppn),
    .xlat_attr     (xlat_attr)
  );

  // sweep, BIST hand-off and quad port gate
  logic       bist_start;
  logic       bist_abort;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_pass;
  logic       bist_aborted;
  logic [7:0] bist_fail;
  logic [6:0] bist_fail_row;
  logic [2:0] bist_fail_macro;

  ptw_slice_control #(
    .DEPTH (REPLAY_DEPTH)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_enable      (slice_enable),
    .cmd_invalidate    (cmd_invalidate),
    .cmd_bist_start    (cmd_bist_start),
    .cmd_bist_abort    (cmd_bist_abort),
    .bist_start        (bist_start),
    .bist_abort        (bist_abort),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_aborted      (bist_aborted),
    .bist_fail         (bist_fail),
    .bist_fail_row     (bist_fail_row),
    .bist_fail_macro   (bist_fail_macro),
    .report_busy       (report_busy),
    .report_done       (report_done),
    .report_pass       (report_pass),
    .report_aborted    (report_aborted),
    .report_fail       (report_fail),
    .report_fail_row   (report_fail_row),
    .report_fail_macro (report_fail_macro),
    .sweep_active      (sweep_active),
    .sweep_row         (sweep_row),
    .sweep_write       (sweep_write),
    .miss_empty        (miss_empty),
    .replay_empty      (replay_empty),
    .queue_empty       (queue_empty),
    .slot_valid        ({c_valid, r_valid, m_valid, f_valid, f1_valid, in_valid}),
    .skid_valid        (skid_valid),
    .quad_ready        (quad_ready),
    .hold              (hold),
    .queue_count       (queue_count),
    .complete_count    (complete_count),
    .allow             (allow),
    .bubble            (bubble)
  );

  ptw_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .abort      (bist_abort),
    .active     (bist_active),
    .ce         (bist_ce),
    .we         (bist_we),
    .addr       (bist_addr),
    .wdata      (bist_wdata),
    .rdata      (bist_rdata),
    .busy       (bist_busy),
    .done       (bist_done),
    .pass       (bist_pass),
    .aborted    (bist_aborted),
    .fail       (bist_fail),
    .fail_row   (bist_fail_row),
    .fail_macro (bist_fail_macro)
  );

endmodule
