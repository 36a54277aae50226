// ============================================================================
// omr.sv -- occlusion mask refiner, top level
// ============================================================================

module omr
  import omr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] luma_prev_data,
  input  logic        luma_prev_valid,
  output logic        luma_prev_ready,
  input  logic [63:0] luma_next_data,
  input  logic        luma_next_valid,
  output logic        luma_next_ready,
  input  logic [31:0] guide_data,
  input  logic        guide_valid,
  output logic        guide_ready,
  input  logic [63:0] label_data,
  input  logic        label_valid,
  output logic        label_ready,
  output logic [7:0]  mask_data,
  output logic        mask_valid,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched after synthesis, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic apb_clock;
  logic core_reset;
  logic core_reset_n;
  logic apb_reset;
  logic apb_reset_n;

  omr_clock_mux u_apb_clock_mux (
    .functional_clock (pclk),
    .test_clock       (clk),
    .select           (test_mode),
    .clock_out        (apb_clock)
  );

  omr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset),
    .reset_n     (core_reset_n),
    .reset_held  ()
  );

  // The request toggle, the held command, the reload flag and the committed
  // set survive an APB reset, and presetn would reach their next-state cones
  // at different times within a pclk cycle. The APB logic therefore takes the
  // copy of its reset that asserts on a pclk edge, and only apb_ready is cut
  // at once.
  omr_reset_sync #(
    .HELD (1'b1)
  ) u_apb_reset_sync (
    .clk         (apb_clock),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .reset       (),
    .reset_n     (apb_reset_n),
    .reset_held  (apb_reset)
  );

  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Registers and configuration crossing
  // --------------------------------------------------------------------------

  logic         command_valid;
  omr_command_t command;
  logic         command_taken;
  logic         command_busy;
  omr_config_t  committed_set;
  logic         core_in_reset;
  logic         both_in_reset_clear;
  logic [7:0]   core_status;
  logic         apb_ready_register;

  logic         config_update;
  logic         config_is_commit;
  omr_config_t  config_data;
  logic         committed_occlusion_off;
  logic         config_occlusion_off;
  logic         flush_command;
  logic         start_command;
  logic [7:0]   status_core;

  omr_apb_regs u_apb_regs (
    .clk                 (apb_clock),
    .reset               (apb_reset),
    .scan_en             (scan_en),
    .apb_addr            (apb_addr),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready_register  (apb_ready_register),
    .apb_slverr          (apb_slverr),
    .command_valid       (command_valid),
    .command             (command),
    .command_taken       (command_taken),
    .command_busy        (command_busy),
    .committed_set       (committed_set),
    .committed_occlusion_off (committed_occlusion_off),
    .core_in_reset       (core_in_reset),
    .both_in_reset_clear (both_in_reset_clear),
    .core_status         (core_status)
  );

  omr_config_sync u_config_sync (
    .pclk                (apb_clock),
    .apb_reset           (apb_reset),
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .command_valid       (command_valid),
    .command             (command),
    .command_taken       (command_taken),
    .command_busy        (command_busy),
    .committed_set       (committed_set),
    .committed_occlusion_off (committed_occlusion_off),
    .core_in_reset       (core_in_reset),
    .both_in_reset_clear (both_in_reset_clear),
    .core_status         (core_status),
    .config_update       (config_update),
    .config_is_commit    (config_is_commit),
    .config_data         (config_data),
    .config_occlusion_off (config_occlusion_off),
    .flush_command       (flush_command),
    .start_command       (start_command),
    .status_core         (status_core)
  );

  assign apb_ready = apb_ready_register & apb_reset_n;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic                   running;
  logic                   guide_valid_register;
  logic                   guide_marker;
  logic                   guide_ready_register;
  logic                   entry_valid;
  logic [6:0]             entry_column;
  logic                   entry_write;
  logic                   window_last;
  logic                   window_top;
  logic                   window_bottom;

  logic [2:0]             stream_slot_open;
  logic [2:0][1:0]        stream_slot_frame;
  logic [1:0]             slot_valid;
  logic [1:0][1:0]        slot_frame;
  omr_config_t [1:0]      slot_config;

  logic [15:0]            luma_prev_lines_done;
  logic [15:0]            luma_next_lines_done;
  logic [12:0]            label_rows_done;
  logic [2:0]             stream_marker_error;
  logic [15:0]            luma_write_limit;
  logic [12:0]            label_write_limit;

  logic                   launch_valid;
  logic [6:0]             launch_x;
  logic [11:0]            launch_y;
  logic [12:0]            launch_row_base;
  logic [8:0]             launch_block_rows;
  logic [11:0]            preload_y;
  logic [12:0]            preload_row_base;
  logic [8:0]             preload_block_rows;
  logic [27:0]            own_vectors;

  logic                   fetch_valid;
  logic                   fetch_vector;
  logic [4:0]             fetch_prev_line;
  logic [7:0]             fetch_prev_column;
  logic [4:0]             fetch_next_line;
  logic [7:0]             fetch_next_column;
  logic [7:0][11:0]       match_error_fg;
  logic [7:0][11:0]       match_error_bg;

  logic [2:0]             pixel_px;
  logic [2:0]             pixel_py;
  logic [7:0]             stage2_edge_gain;
  omr_breakpoint_t [3:0]  stage4_breakpoint;
  logic [7:0]             stage9_match_gain;
  logic                   stage13_occlusion_off;
  logic [11:0]            stage9_match_error_fg;
  logic [11:0]            stage9_match_error_bg;
  logic                   mask_valid_register;

  omr_frame_ctrl u_frame_ctrl (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .config_update         (config_update),
    .config_is_commit      (config_is_commit),
    .config_data           (config_data),
    .config_occlusion_off  (config_occlusion_off),
    .flush_command         (flush_command),
    .start_command         (start_command),
    .running               (running),
    .status_core           (status_core),
    .guide_valid_register  (guide_valid_register),
    .guide_marker          (guide_marker),
    .guide_ready_register  (guide_ready_register),
    .entry_valid           (entry_valid),
    .entry_column          (entry_column),
    .entry_write           (entry_write),
    .window_last           (window_last),
    .window_top            (window_top),
    .window_bottom         (window_bottom),
    .stream_slot_open      (stream_slot_open),
    .stream_slot_frame     (stream_slot_frame),
    .slot_valid            (slot_valid),
    .slot_frame            (slot_frame),
    .slot_config           (slot_config),
    .luma_prev_lines_done  (luma_prev_lines_done),
    .luma_next_lines_done  (luma_next_lines_done),
    .label_rows_done       (label_rows_done),
    .stream_marker_error   (stream_marker_error),
    .luma_write_limit      (luma_write_limit),
    .label_write_limit     (label_write_limit),
    .launch_valid          (launch_valid),
    .launch_x              (launch_x),
    .launch_y              (launch_y),
    .launch_row_base       (launch_row_base),
    .launch_block_rows     (launch_block_rows),
    .preload_y             (preload_y),
    .preload_row_base      (preload_row_base),
    .preload_block_rows    (preload_block_rows),
    .own_vectors           (own_vectors),
    .fetch_valid           (fetch_valid),
    .fetch_vector          (fetch_vector),
    .fetch_prev_line       (fetch_prev_line),
    .fetch_prev_column     (fetch_prev_column),
    .fetch_next_line       (fetch_next_line),
    .fetch_next_column     (fetch_next_column),
    .match_error_fg        (match_error_fg),
    .match_error_bg        (match_error_bg),
    .pixel_px              (pixel_px),
    .pixel_py              (pixel_py),
    .stage2_edge_gain      (stage2_edge_gain),
    .stage4_breakpoint     (stage4_breakpoint),
    .stage9_match_gain     (stage9_match_gain),
    .stage13_occlusion_off (stage13_occlusion_off),
    .stage9_match_error_fg (stage9_match_error_fg),
    .stage9_match_error_bg (stage9_match_error_bg),
    .mask_valid_register   (mask_valid_register)
  );

  assign guide_ready = guide_ready_register & core_reset_n;
  assign mask_valid  = mask_valid_register & core_reset_n;

  // --------------------------------------------------------------------------
  // Guide line delays
  // --------------------------------------------------------------------------

  logic [8:0][9:0] luma_window;
  logic [29:0]     pixel_color;

  logic            line0_read_enable;
  logic [6:0]      line0_read_addr;
  logic [63:0]     line0_read_data;
  logic            line0_write_enable;
  logic [6:0]      line0_write_addr;
  logic [63:0]     line0_write_data;
  logic            line1_read_enable;
  logic [6:0]      line1_read_addr;
  logic [63:0]     line1_read_data;
  logic            line1_write_enable;
  logic [6:0]      line1_write_addr;
  logic [63:0]     line1_write_data;

  omr_guide_lines u_guide_lines (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .guide_data           (guide_data),
    .guide_valid          (guide_valid),
    .guide_valid_register (guide_valid_register),
    .guide_marker         (guide_marker),
    .entry_valid          (entry_valid),
    .entry_column         (entry_column),
    .entry_write          (entry_write),
    .window_last          (window_last),
    .window_top           (window_top),
    .window_bottom        (window_bottom),
    .luma_window          (luma_window),
    .pixel_color          (pixel_color),
    .line0_read_enable    (line0_read_enable),
    .line0_read_addr      (line0_read_addr),
    .line0_read_data      (line0_read_data),
    .line0_write_enable   (line0_write_enable),
    .line0_write_addr     (line0_write_addr),
    .line0_write_data     (line0_write_data),
    .line1_read_enable    (line1_read_enable),
    .line1_read_addr      (line1_read_addr),
    .line1_read_data      (line1_read_data),
    .line1_write_enable   (line1_write_enable),
    .line1_write_addr     (line1_write_addr),
    .line1_write_data     (line1_write_data)
  );

  omr_rf_128x64 u_guide_line0 (
    .clk          (clk),
    .read_enable  (line0_read_enable),
    .read_addr    (line0_read_addr),
    .read_data    (line0_read_data),
    .write_enable (line0_write_enable),
    .write_addr   (line0_write_addr),
    .write_data   (line0_write_data)
  );

  omr_rf_128x64 u_guide_line1 (
    .clk          (clk),
    .read_enable  (line1_read_enable),
    .read_addr    (line1_read_addr),
    .read_data    (line1_read_data),
    .write_enable (line1_write_enable),
    .write_addr   (line1_write_addr),
    .write_data   (line1_write_data)
  );

  // --------------------------------------------------------------------------
  // Luma streams and window stores
  // --------------------------------------------------------------------------

  logic            luma_prev_ready_register;
  logic            prev_write_valid;
  logic [4:0]      prev_write_line;
  logic [3:0]      prev_write_word;
  logic [119:0]    prev_write_data;
  logic            prev_write_accept;
  logic [9:0][9:0] prev_span_fg;
  logic [9:0][9:0] prev_span_bg;
  logic            prev_even_ce;
  logic            prev_even_we;
  logic [7:0]      prev_even_addr;
  logic [127:0]    prev_even_wdata;
  logic [127:0]    prev_even_rdata;
  logic            prev_odd_ce;
  logic            prev_odd_we;
  logic [7:0]      prev_odd_addr;
  logic [127:0]    prev_odd_wdata;
  logic [127:0]    prev_odd_rdata;

  omr_luma_ingress u_luma_prev (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .running             (running),
    .luma_data           (luma_prev_data),
    .luma_valid          (luma_prev_valid),
    .luma_ready_register (luma_prev_ready_register),
    .slot_valid          (slot_valid),
    .slot_frame          (slot_frame),
    .slot_config         (slot_config),
    .slot_open           (stream_slot_open[0]),
    .slot_open_frame     (stream_slot_frame[0]),
    .write_limit         (luma_write_limit),
    .lines_done          (luma_prev_lines_done),
    .marker_error        (stream_marker_error[0]),
    .write_valid         (prev_write_valid),
    .write_line          (prev_write_line),
    .write_word          (prev_write_word),
    .write_data          (prev_write_data),
    .write_accept        (prev_write_accept)
  );

  omr_window_store u_window_prev (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .write_valid  (prev_write_valid),
    .write_line   (prev_write_line),
    .write_word   (prev_write_word),
    .write_data   (prev_write_data),
    .write_accept (prev_write_accept),
    .fetch_valid  (fetch_valid),
    .fetch_vector (fetch_vector),
    .fetch_line   (fetch_prev_line),
    .fetch_column (fetch_prev_column),
    .span_fg      (prev_span_fg),
    .span_bg      (prev_span_bg),
    .even_ce      (prev_even_ce),
    .even_we      (prev_even_we),
    .even_addr    (prev_even_addr),
    .even_wdata   (prev_even_wdata),
    .even_rdata   (prev_even_rdata),
    .odd_ce       (prev_odd_ce),
    .odd_we       (prev_odd_we),
    .odd_addr     (prev_odd_addr),
    .odd_wdata    (prev_odd_wdata),
    .odd_rdata    (prev_odd_rdata)
  );

  omr_sram_256x128 u_win_prev_even (
    .clk   (clk),
    .ce    (prev_even_ce),
    .we    (prev_even_we),
    .addr  (prev_even_addr),
    .wdata (prev_even_wdata),
    .rdata (prev_even_rdata)
  );

  omr_sram_256x128 u_win_prev_odd (
    .clk   (clk),
    .ce    (prev_odd_ce),
    .we    (prev_odd_we),
    .addr  (prev_odd_addr),
    .wdata (prev_odd_wdata),
    .rdata (prev_odd_rdata)
  );

  logic            luma_next_ready_register;
  logic            next_write_valid;
  logic [4:0]      next_write_line;
  logic [3:0]      next_write_word;
  logic [119:0]    next_write_data;
  logic            next_write_accept;
  logic [9:0][9:0] next_span_fg;
  logic [9:0][9:0] next_span_bg;
  logic            next_even_ce;
  logic            next_even_we;
  logic [7:0]      next_even_addr;
  logic [127:0]    next_even_wdata;
  logic [127:0]    next_even_rdata;
  logic            next_odd_ce;
  logic            next_odd_we;
  logic [7:0]      next_odd_addr;
  logic [127:0]    next_odd_wdata;
  logic [127:0]    next_odd_rdata;

  omr_luma_ingress u_luma_next (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .running             (running),
    .luma_data           (luma_next_data),
    .luma_valid          (luma_next_valid),
    .luma_ready_register (luma_next_ready_register),
    .slot_valid          (slot_valid),
    .slot_frame          (slot_frame),
    .slot_config         (slot_config),
    .slot_open           (stream_slot_open[1]),
    .slot_open_frame     (stream_slot_frame[1]),
    .write_limit         (luma_write_limit),
    .lines_done          (luma_next_lines_done),
    .marker_error        (stream_marker_error[1]),
    .write_valid         (next_write_valid),
    .write_line          (next_write_line),
    .write_word          (next_write_word),
    .write_data          (next_write_data),
    .write_accept        (next_write_accept)
  );

  omr_window_store u_window_next (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .write_valid  (next_write_valid),
    .write_line   (next_write_line),
    .write_word   (next_write_word),
    .write_data   (next_write_data),
    .write_accept (next_write_accept),
    .fetch_valid  (fetch_valid),
    .fetch_vector (fetch_vector),
    .fetch_line   (fetch_next_line),
    .fetch_column (fetch_next_column),
    .span_fg      (next_span_fg),
    .span_bg      (next_span_bg),
    .even_ce      (next_even_ce),
    .even_we      (next_even_we),
    .even_addr    (next_even_addr),
    .even_wdata   (next_even_wdata),
    .even_rdata   (next_even_rdata),
    .odd_ce       (next_odd_ce),
    .odd_we       (next_odd_we),
    .odd_addr     (next_odd_addr),
    .odd_wdata    (next_odd_wdata),
    .odd_rdata    (next_odd_rdata)
  );

  omr_sram_256x128 u_win_next_even (
    .clk   (clk),
    .ce    (next_even_ce),
    .we    (next_even_we),
    .addr  (next_even_addr),
    .wdata (next_even_wdata),
    .rdata (next_even_rdata)
  );

  omr_sram_256x128 u_win_next_odd (
    .clk   (clk),
    .ce    (next_odd_ce),
    .we    (next_odd_we),
    .addr  (next_odd_addr),
    .wdata (next_odd_wdata),
    .rdata (next_odd_rdata)
  );

  assign luma_prev_ready = luma_prev_ready_register & core_reset_n;
  assign luma_next_ready = luma_next_ready_register & core_reset_n;

  // --------------------------------------------------------------------------
  // Record store
  // --------------------------------------------------------------------------

  logic                 label_ready_register;
  logic [TAPS-1:0][29:0] tap_mean;
  logic [TAPS-1:0][1:0]  tap_record_label;
  logic                 rec_ce;
  logic                 rec_we;
  logic [6:0]           rec_addr;
  logic [63:0]          rec_wdata;
  logic [63:0]          rec_rdata;

  omr_label_store u_label_store (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .running              (running),
    .label_data           (label_data),
    .label_valid          (label_valid),
    .label_ready_register (label_ready_register),
    .slot_valid           (slot_valid),
    .slot_frame           (slot_frame),
    .slot_config          (slot_config),
    .slot_open            (stream_slot_open[2]),
    .slot_open_frame      (stream_slot_frame[2]),
    .write_limit          (label_write_limit),
    .rows_done            (label_rows_done),
    .marker_error         (stream_marker_error[2]),
    .launch_valid         (launch_valid),
    .launch_x             (launch_x),
    .launch_y             (launch_y),
    .launch_row_base      (launch_row_base),
    .launch_block_rows    (launch_block_rows),
    .preload_y            (preload_y),
    .preload_row_base     (preload_row_base),
    .preload_block_rows   (preload_block_rows),
    .tap_mean             (tap_mean),
    .tap_label            (tap_record_label),
    .own_vectors          (own_vectors),
    .rec_ce               (rec_ce),
    .rec_we               (rec_we),
    .rec_addr             (rec_addr),
    .rec_wdata            (rec_wdata),
    .rec_rdata            (rec_rdata)
  );

  omr_sram_128x64 u_records (
    .clk   (clk),
    .ce    (rec_ce),
    .we    (rec_we),
    .addr  (rec_addr),
    .wdata (rec_wdata),
    .rdata (rec_rdata)
  );

  assign label_ready = label_ready_register & core_reset_n;

  // --------------------------------------------------------------------------
  // Pixel pipeline
  // --------------------------------------------------------------------------

  logic [5:0]            edge_factor;
  logic [TAPS-1:0][15:0] tap_weight;
  logic [TAPS-1:0][1:0]  tap_label;
  logic [3:0][19:0]      class_sum;
  logic [21:0]           class_total;

  omr_sobel u_sobel (
    .clk         (clk),
    .luma_window (luma_window),
    .edge_gain   (stage2_edge_gain),
    .edge_factor (edge_factor)
  );

  for (genvar column = 0; column < TAP_COLS; column++) begin : g_tap_col
    for (genvar row = 0; row < TAP_ROWS; row++) begin : g_tap_row
      omr_tap #(
        .OFFSET_X (column - (TAP_COLS - 1) / 2),
        .OFFSET_Y (row - (TAP_ROWS - 1) / 2)
      ) u_tap (
        .clk          (clk),
        .pixel_color  (pixel_color),
        .pixel_px     (pixel_px),
        .pixel_py     (pixel_py),
        .record_mean  (tap_mean[column * TAP_ROWS + row]),
        .record_label (tap_record_label[column * TAP_ROWS + row]),
        .edge_factor  (edge_factor),
        .breakpoint   (stage4_breakpoint),
        .tap_weight   (tap_weight[column * TAP_ROWS + row]),
        .tap_label    (tap_label[column * TAP_ROWS + row])
      );
    end
  end

  omr_class_sum u_class_sum (
    .clk        (clk),
    .tap_weight (tap_weight),
    .tap_label  (tap_label),
    .class_sum  (class_sum),
    .total      (class_total)
  );

  omr_match_error u_match_fg (
    .clk         (clk),
    .span_prev   (prev_span_fg),
    .span_next   (next_span_fg),
    .match_error (match_error_fg)
  );

  omr_match_error u_match_bg (
    .clk         (clk),
    .span_prev   (prev_span_bg),
    .span_next   (next_span_bg),
    .match_error (match_error_bg)
  );

  omr_decision u_decision (
    .clk            (clk),
    .class_sum      (class_sum),
    .total          (class_total),
    .match_error_fg (stage9_match_error_fg),
    .match_error_bg (stage9_match_error_bg),
    .match_gain     (stage9_match_gain),
    .occlusion_off  (stage13_occlusion_off),
    .mask           (mask_data)
  );

endmodule
