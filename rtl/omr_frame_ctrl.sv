// ============================================================================
// omr_frame_ctrl.sv -- passes, launches, line admission and frame slots
// ============================================================================

module omr_frame_ctrl
  import omr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Commands and configuration
  input  logic                   config_update,
  input  logic                   config_is_commit,
  input  omr_config_t            config_data,
  input  logic                   config_occlusion_off,
  input  logic                   flush_command,
  input  logic                   start_command,
  output logic                   running,
  output logic [7:0]             status_core,

  // Guide port
  input  logic                   guide_valid_register,
  input  logic                   guide_marker,
  output logic                   guide_ready_register,

  // Line delays and guide window
  output logic                   entry_valid,
  output logic [6:0]             entry_column,
  output logic                   entry_write,
  output logic                   window_last,
  output logic                   window_top,
  output logic                   window_bottom,

  // Frame slots (streams: luma_prev, luma_next, label)
  input  logic [2:0]             stream_slot_open,
  input  logic [2:0][1:0]        stream_slot_frame,
  output logic [1:0]             slot_valid,
  output logic [1:0][1:0]        slot_frame,
  output omr_config_t [1:0]      slot_config,

  // Store capacity and marker errors
  input  logic [15:0]            luma_prev_lines_done,
  input  logic [15:0]            luma_next_lines_done,
  input  logic [12:0]            label_rows_done,
  input  logic [2:0]             stream_marker_error,
  output logic [15:0]            luma_write_limit,
  output logic [12:0]            label_write_limit,

  // Launches to the record store
  output logic                   launch_valid,
  output logic [6:0]             launch_x,
  output logic [11:0]            launch_y,
  output logic [12:0]            launch_row_base,
  output logic [8:0]             launch_block_rows,
  output logic [11:0]            preload_y,
  output logic [12:0]            preload_row_base,
  output logic [8:0]             preload_block_rows,
  input  logic [27:0]            own_vectors,

  // Fetches to the window stores
  output logic                   fetch_valid,
  output logic                   fetch_vector,
  output logic [4:0]             fetch_prev_line,
  output logic [7:0]             fetch_prev_column,
  output logic [4:0]             fetch_next_line,
  output logic [7:0]             fetch_next_column,
  input  logic [7:0][11:0]       match_error_fg,
  input  logic [7:0][11:0]       match_error_bg,

  // Pixel pipeline
  output logic [2:0]             pixel_px,
  output logic [2:0]             pixel_py,
  output logic [7:0]             stage2_edge_gain,
  output omr_breakpoint_t [3:0]  stage4_breakpoint,
  output logic [7:0]             stage9_match_gain,
  output logic                   stage13_occlusion_off,
  output logic [11:0]            stage9_match_error_fg,
  output logic [11:0]            stage9_match_error_bg,
  output logic                   mask_valid_register
);

  // --------------------------------------------------------------------------
  // Commands and pending configuration
  // --------------------------------------------------------------------------

  logic        commit_arrives;
  logic        pending_valid;
  logic        pending_clock;
  omr_config_t pending_config;
  logic        pending_occlusion_off;

  assign commit_arrives = config_update & config_is_commit;

  always_ff @(posedge clk) begin
    if (reset) begin
      running       <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      running       <= running | start_command;
      pending_valid <= pending_valid | config_update;
    end
  end

  omr_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (config_update),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_config        <= config_data;
    pending_occlusion_off <= config_occlusion_off;
  end

  // --------------------------------------------------------------------------
  // Guide entries
  // --------------------------------------------------------------------------

  // An entry is a guide pixel that joins a line, or one column of a flush
  // pass. Items ahead of the first marker after START are taken and dropped.
  logic guide_ready_sampled;
  logic guide_opened;
  logic guide_entry;
  logic flush_active;
  logic entry_first;
  logic entry_last;
  logic pass_start;

  assign guide_entry = guide_valid_register & guide_ready_sampled & (guide_opened | guide_marker);
  assign entry_valid = guide_entry | flush_active;
  assign entry_write = ~flush_active;
  assign entry_first = entry_column == 7'd0;
  assign entry_last  = entry_column == 7'd127;
  assign pass_start  = entry_valid & entry_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_ready_sampled <= 1'b0;
      guide_opened        <= 1'b0;
      entry_column        <= 7'd0;
      launch_x            <= 7'd127;
      window_last         <= 1'b0;
    end else begin
      guide_ready_sampled <= guide_ready_register;
      guide_opened        <= guide_opened | guide_entry;
      entry_column        <= entry_column + 7'(entry_valid);
      launch_x            <= launch_x + 7'(entry_valid);
      window_last         <= entry_valid & entry_last;
    end
  end

  // --------------------------------------------------------------------------
  // Frame slots
  // --------------------------------------------------------------------------

  logic [1:0]      slot_latest;
  logic [1:0]      slot_assign;
  logic [1:0][1:0] slot_assign_frame;
  logic [1:0]      slot_release;
  logic [1:0]      slot_clock;
  logic [1:0][8:0] slot_rows;
  logic            guide_slot_open;
  logic [1:0]      next_line_frame;
  logic [3:0]      open_request;
  logic [3:0][1:0] open_frame;
  logic [3:0]      open_parity;

  assign open_request = {guide_slot_open, stream_slot_open};
  assign open_frame   = {next_line_frame, stream_slot_frame};
  assign open_parity  = {next_line_frame[0], stream_slot_frame[2][0], stream_slot_frame[1][0], stream_slot_frame[0][0]};

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_assign[slot]       = 1'b0;
      slot_assign_frame[slot] = 2'd0;
      for (int stream = 3; stream >= 0; stream--) begin
        if (open_request[stream] && (open_parity[stream] == 1'(slot))) begin
          slot_assign[slot]       = ~slot_valid[slot];
          slot_assign_frame[slot] = open_frame[stream];
        end
      end
      slot_rows[slot] = slot_config[slot].block_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid  <= 2'b00;
      slot_frame  <= '0;
      slot_latest <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_assign[slot]) begin
          slot_valid[slot]  <= 1'b1;
          slot_frame[slot]  <= slot_assign_frame[slot];
          slot_latest[slot] <= pending_valid & ~commit_arrives;
        end else begin
          slot_valid[slot]  <= slot_valid[slot] & ~slot_release[slot];
          slot_latest[slot] <= slot_latest[slot] & ~commit_arrives;
        end
      end
    end
  end

  logic [1:0] slot_occlusion_off;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    omr_config_t slot_register;
    logic        occlusion_off;

    omr_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_assign[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      slot_register <= pending_config;
      occlusion_off <= pending_occlusion_off;
    end

    assign slot_config[slot]        = slot_register;
    assign slot_occlusion_off[slot] = occlusion_off;
  end

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  // Three line records: the next guide line to start, the line that drove
  // the current pass (whose records the pass preloads) and the line that the
  // current pass emits. The vertical reach of a fetch (up to 12 lines, less
  // near the frame edges) is kept with each record.
  typedef struct packed {
    logic [11:0] y;
    logic [12:0] row_base;
    logic [8:0]  rows;
    logic        parity;
    logic [4:0]  window_line;
    logic [3:0]  reach_up;
    logic [3:0]  reach_down;
  } line_record_t;

  logic [11:0]  next_line_y;
  logic [12:0]  next_line_row_base;
  logic [8:0]   next_line_rows;
  logic [11:0]  next_line_below;
  logic         next_line_top;
  logic         next_line_bottom;
  line_record_t next_line;
  line_record_t drive;
  line_record_t emit;

  logic         pass_emitting;
  logic         drive_complete;
  logic         drive_bottom;
  logic         emit_bottom;
  logic         line_pending;
  logic         emit_done;
  logic         pass_clock;

  assign next_line_rows   = slot_rows[next_line_frame[0]];
  assign next_line_below  = {next_line_rows, 3'b000} + ~next_line_y;
  assign next_line_top    = next_line_y == 12'd0;
  assign next_line_bottom = next_line_below == 12'd0;

  assign next_line.y           = next_line_y;
  assign next_line.row_base    = next_line_row_base;
  assign next_line.rows        = next_line_rows;
  assign next_line.parity      = next_line_frame[0];
  assign next_line.window_line = {next_line_row_base[1:0], 3'b000} + next_line_y[4:0];
  assign next_line.reach_up    = (next_line_y > 12'd12) ? 4'd12 : next_line_y[3:0];
  assign next_line.reach_down  = (next_line_below > 12'd12) ? 4'd12 : next_line_below[3:0];

  assign drive_bottom = drive.reach_down == 4'd0;
  assign emit_bottom  = emit.reach_down == 4'd0;
  assign emit_done    = window_last & pass_emitting;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_emitting  <= 1'b0;
      drive_complete <= 1'b0;
      line_pending   <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_emitting <= flush_active | drive_complete;
      end
      drive_complete <= (guide_entry & entry_last) | (drive_complete & ~pass_start);
      line_pending   <= (guide_entry & entry_last & drive_bottom) | (line_pending & ~pass_start);
    end
  end

  omr_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_start | reset),
    .scan_en   (scan_en),
    .gated_clk (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    if (reset) begin
      next_line_y        <= 12'd0;
      next_line_frame    <= 2'd0;
      next_line_row_base <= 13'd0;
    end else if (!flush_active) begin
      if (next_line_bottom) begin
        next_line_y        <= 12'd0;
        next_line_frame    <= next_line_frame + 2'd1;
        next_line_row_base <= next_line_row_base + 13'(next_line_rows);
      end else begin
        next_line_y        <= next_line_y + 12'd1;
      end
    end
  end

  // A flush pass emits the line that drove the last pass. A guide line emits
  // the line before it if that one is still waiting, and otherwise runs a
  // pass that only preloads the records of its own line.
  always_ff @(posedge pass_clock) begin
    if (flush_active || drive_complete) begin
      emit <= drive;
    end else begin
      emit <= next_line;
    end

    if (!flush_active) begin
      drive <= next_line;
    end
  end

  // Slot release after the last launch of a frame's last line
  assign slot_release[0] = emit_done & emit_bottom & ~emit.parity;
  assign slot_release[1] = emit_done & emit_bottom & emit.parity;

  // --------------------------------------------------------------------------
  // Store write limits
  // --------------------------------------------------------------------------

  logic       limit_clock;
  logic [2:0] emit_line_phase;

  omr_clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (emit_done | reset),
    .scan_en   (scan_en),
    .gated_clk (limit_clock)
  );

  always_ff @(posedge limit_clock) begin
    if (reset) begin
      luma_write_limit  <= 16'd19;
      label_write_limit <= 13'd6;
      emit_line_phase   <= 3'd0;
    end else begin
      luma_write_limit <= luma_write_limit + 16'd1;
      emit_line_phase  <= emit_line_phase + 3'd1;
      if (emit_line_phase == 3'd7) begin
        label_write_limit <= label_write_limit + 13'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line admission
  // --------------------------------------------------------------------------

  // The needs of the next guide line are registered first and compared with
  // the store counts one cycle later. Both lag the line records by at most
  // two cycles, long before the line can start. A need is one more than the
  // last line or block row that must be complete.
  logic [12:0] luma_step;
  logic [9:0]  label_step;
  logic [15:0] admit_luma_need;
  logic [12:0] admit_label_need;
  logic        admit_first_line;
  logic        admit_slot_held;
  logic        prev_behind;
  logic        next_behind;
  logic        label_behind;
  logic        admission_ok;

  assign luma_step  = 13'(next_line_y) + 13'd12;
  assign label_step = 10'(next_line_y[11:3]) + 10'd3;

  always_ff @(posedge clk) begin
    if (luma_step > {1'b0, next_line_rows, 3'b000}) begin
      admit_luma_need <= {next_line_row_base, 3'b000} + {4'd0, next_line_rows, 3'b000};
    end else begin
      admit_luma_need <= {next_line_row_base, 3'b000} + 16'(luma_step);
    end
    if (label_step > {1'b0, next_line_rows}) begin
      admit_label_need <= next_line_row_base + 13'(next_line_rows);
    end else begin
      admit_label_need <= next_line_row_base + 13'(label_step);
    end
    admit_first_line <= next_line_top;
    admit_slot_held  <= slot_valid[next_line_frame[0]] & (slot_frame[next_line_frame[0]] == next_line_frame);
  end

  // Running counts wrap, so they are compared by the sign of the difference
  assign prev_behind  = $signed(luma_prev_lines_done - admit_luma_need) < 16'sd0;
  assign next_behind  = $signed(luma_next_lines_done - admit_luma_need) < 16'sd0;
  assign label_behind = $signed(label_rows_done - admit_label_need) < 13'sd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      admission_ok <= 1'b0;
    end else begin
      admission_ok <= running & admit_slot_held & ~label_behind
                    & (admit_first_line | (~prev_behind & ~next_behind));
    end
  end

  // --------------------------------------------------------------------------
  // Guide ready and flush
  // --------------------------------------------------------------------------

  // The ready for the edge after next is loaded before it is known whether
  // the coming edge transfers, so it must also allow the pixel after the one
  // that is due. Pixel 0 needs an admitted line.
  logic [6:0] column_after;
  logic       flush_continues;
  logic       flush_request;
  logic       flush_start;
  logic       line_open;
  logic       guide_ready_next;

  assign column_after    = entry_column + 7'(entry_valid);
  assign flush_continues = flush_active & ~entry_last;
  assign line_open       = admission_ok & ~flush_request & ~(flush_command & line_pending);
  assign flush_start     = flush_request & line_pending & ~guide_ready_register & ~entry_valid;

  always_comb begin
    if (flush_continues) begin
      guide_ready_next = (column_after == 7'd127) & line_open;
    end else begin
      guide_ready_next = ((column_after != 7'd0) | line_open)
                       & (~guide_ready_register | (column_after != 7'd127) | line_open);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_ready_register <= 1'b0;
      flush_request        <= 1'b0;
      flush_active         <= 1'b0;
    end else begin
      guide_ready_register <= running & guide_ready_next;
      flush_request        <= (flush_request | (flush_command & line_pending)) & ~flush_start & ~pass_start;
      flush_active         <= flush_start | flush_continues;
    end
  end

  // --------------------------------------------------------------------------
  // Guide frame start and marker check
  // --------------------------------------------------------------------------

  logic guide_first_item;
  logic guide_first_offered;
  logic guide_marker_error;

  // A flush pass runs the column count without guide input, so while it runs
  // the next frame's first pixel is known by its line alone.
  assign guide_first_item    = entry_first & next_line_top;
  assign guide_first_offered = (entry_first | flush_active) & next_line_top;
  assign guide_slot_open     = running & guide_valid_register
                             & (guide_opened ? guide_first_offered : guide_marker);

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_marker_error <= 1'b0;
    end else if (guide_entry && guide_opened && (guide_marker != guide_first_item)) begin
      guide_marker_error <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Launches
  // --------------------------------------------------------------------------

  logic stage0_valid;

  assign launch_valid       = (entry_valid & ~entry_first) | window_last;
  assign launch_y           = emit.y;
  assign launch_row_base    = emit.row_base;
  assign launch_block_rows  = emit.rows;
  assign preload_y          = drive.y;
  assign preload_row_base   = drive.row_base;
  assign preload_block_rows = drive.rows;
  assign window_top         = emit.reach_up == 4'd0;
  assign window_bottom      = emit_bottom;
  assign pixel_px           = launch_x[2:0];
  assign pixel_py           = emit.y[2:0];
  assign stage0_valid       = launch_valid & pass_emitting;

  // --------------------------------------------------------------------------
  // Fetch requests
  // --------------------------------------------------------------------------

  function automatic logic signed [5:0] clamp_horizontal(input logic signed [8:0] value);
    logic signed [5:0] limited;
    if (value > 9'sd31) begin
      limited = 6'sd31;
    end else if (value < -9'sd31) begin
      limited = -6'sd31;
    end else begin
      limited = value[5:0];
    end
    return limited;
  endfunction

  function automatic logic signed [4:0] clamp_vertical(input logic signed [6:0] value);
    logic signed [4:0] limited;
    if (value > 7'sd12) begin
      limited = 5'sd12;
    end else if (value < -7'sd12) begin
      limited = -5'sd12;
    end else begin
      limited = value[4:0];
    end
    return limited;
  endfunction

  // Line of the window store, with the offset limited to the frame
  function automatic logic [4:0] window_line(input logic signed [4:0] offset, input logic [4:0] line,
                                             input logic [3:0] reach_up, input logic [3:0] reach_down);
    logic signed [5:0] limited;
    limited = {offset[4], offset};
    if (limited < -$signed({2'b00, reach_up})) begin
      limited = -$signed({2'b00, reach_up});
    end else if (limited > $signed({2'b00, reach_down})) begin
      limited = $signed({2'b00, reach_down});
    end
    return line + limited[4:0];
  endfunction

  // Request of one vector: previous line and span start, then next
  function automatic logic [25:0] fetch_request(input logic [13:0] vector, input logic [3:0] block,
                                                input logic [4:0] line, input logic [3:0] reach_up,
                                                input logic [3:0] reach_down);
    logic signed [8:0] vector_x;
    logic signed [6:0] vector_y;
    logic signed [5:0] next_x;
    logic signed [5:0] prev_x;
    logic signed [4:0] next_y;
    logic signed [4:0] prev_y;
    logic [7:0]        start;
    vector_x = {vector[7], vector[7:0]};
    vector_y = {vector[13], vector[13:8]};
    next_x   = clamp_horizontal(vector_x >>> 1);
    prev_x   = clamp_horizontal(vector_x - (vector_x >>> 1));
    next_y   = clamp_vertical(vector_y >>> 1);
    prev_y   = clamp_vertical(vector_y - (vector_y >>> 1));
    start    = {1'b0, block, 3'b000} + 8'd31;
    return {window_line(-prev_y, line, reach_up, reach_down), start - {{2{prev_x[5]}}, prev_x},
            window_line(next_y, line, reach_up, reach_down), start + {{2{next_x[5]}}, next_x}};
  endfunction

  // The foreground fetch leaves one cycle after the block start launch and
  // the background fetch one cycle later, from a held copy.
  logic        block_start;
  logic        fetch_background;
  logic [25:0] background_request;
  logic        fetch_clock;
  logic        background_clock;

  assign block_start = stage0_valid & (launch_x[2:0] == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid      <= 1'b0;
      fetch_vector     <= 1'b0;
      fetch_background <= 1'b0;
    end else begin
      fetch_valid      <= block_start | fetch_background;
      fetch_vector     <= fetch_background;
      fetch_background <= block_start;
    end
  end

  omr_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (block_start | fetch_background),
    .scan_en   (scan_en),
    .gated_clk (fetch_clock)
  );

  omr_clock_gate u_background_gate (
    .clk       (clk),
    .enable    (block_start),
    .scan_en   (scan_en),
    .gated_clk (background_clock)
  );

  always_ff @(posedge fetch_clock) begin
    if (fetch_background) begin
      {fetch_prev_line, fetch_prev_column, fetch_next_line, fetch_next_column} <= background_request;
    end else begin
      {fetch_prev_line, fetch_prev_column, fetch_next_line, fetch_next_column}
        <= fetch_request(own_vectors[13:0], launch_x[6:3], emit.window_line, emit.reach_up, emit.reach_down);
    end
  end

  always_ff @(posedge background_clock) begin
    background_request <= fetch_request(own_vectors[27:14], launch_x[6:3], emit.window_line,
                                        emit.reach_up, emit.reach_down);
  end

  // --------------------------------------------------------------------------
  // Pixel configuration copies
  // --------------------------------------------------------------------------

  // One copy per frame parity, loaded at each emitting pass start, so the
  // masks of a frame still in the pipeline keep their settings after the
  // frame's slot has been handed to the frame two ahead.
  logic [1:0]                   copy_clock;
  logic [1:0][7:0]              copy_edge_gain;
  logic [1:0][7:0]              copy_match_gain;
  logic [1:0]                   copy_occlusion_off;
  omr_breakpoint_t [1:0][3:0]   copy_breakpoint;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [7:0]            edge_gain;
    logic [7:0]            match_gain;
    logic                  occlusion_off;
    omr_breakpoint_t [3:0] breakpoint;

    omr_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (pass_start & (flush_active | drive_complete) & (drive.parity == 1'(copy))),
      .scan_en   (scan_en),
      .gated_clk (copy_clock[copy])
    );

    always_ff @(posedge copy_clock[copy]) begin
      edge_gain  <= slot_config[copy].edge_gain;
      match_gain    <= slot_config[copy].match_gain;
      occlusion_off <= slot_occlusion_off[copy];
      breakpoint    <= slot_config[copy].breakpoint;
    end

    assign copy_edge_gain[copy]  = edge_gain;
    assign copy_match_gain[copy]    = match_gain;
    assign copy_occlusion_off[copy] = occlusion_off;
    assign copy_breakpoint[copy] = breakpoint;
  end

  // --------------------------------------------------------------------------
  // Stage valid and configuration select
  // --------------------------------------------------------------------------

  logic [14:1] stage_valid;
  logic [9:1]  stage_select;
  logic [2:0]  stage1_px;
  logic [2:0]  stage2_px;
  logic [2:0]  stage3_px;
  logic [2:0]  stage4_px;
  logic [2:0]  stage5_px;
  logic [2:0]  stage6_px;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[13:1], stage0_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_select <= {stage_select[8:1], emit.parity};
    stage1_px    <= launch_x[2:0];
    stage2_px    <= stage1_px;
    stage3_px    <= stage2_px;
    stage4_px    <= stage3_px;
    stage5_px    <= stage4_px;
    stage6_px    <= stage5_px;
  end

  assign mask_valid_register = stage_valid[14];
  assign stage2_edge_gain    = copy_edge_gain[stage_select[2]];
  assign stage4_breakpoint   = copy_breakpoint[stage_select[4]];
  assign stage9_match_gain   = copy_match_gain[stage_select[9]];

  // OCCLUSION_OFF is taken at stage 9 like MATCH_GAIN and carried with the
  // pixel to stage 13, where the label is loaded into the mask register.
  logic [13:10] stage_occlusion_off;

  always_ff @(posedge clk) begin
    stage_occlusion_off <= {stage_occlusion_off[12:10], copy_occlusion_off[stage_select[9]]};
  end

  assign stage13_occlusion_off = stage_occlusion_off[13];

  // --------------------------------------------------------------------------
  // Match error capture
  // --------------------------------------------------------------------------

  // The SADs of a block hold from one edge after the span until the next
  // block's span, so the pixel's entry is taken at edge 6 (foreground) and
  // edge 7 (background) after its launch, with or without guide gaps.
  logic [11:0] stage6_match_error_fg;
  logic [11:0] stage7_match_error_fg;
  logic [11:0] stage8_match_error_fg;
  logic [11:0] stage7_match_error_bg;
  logic [11:0] stage8_match_error_bg;

  always_ff @(posedge clk) begin
    stage6_match_error_fg <= match_error_fg[stage5_px];
    stage7_match_error_fg <= stage6_match_error_fg;
    stage8_match_error_fg <= stage7_match_error_fg;
    stage9_match_error_fg <= stage8_match_error_fg;
    stage7_match_error_bg <= match_error_bg[stage6_px];
    stage8_match_error_bg <= stage7_match_error_bg;
    stage9_match_error_bg <= stage8_match_error_bg;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic switched;

  always_ff @(posedge clk) begin
    if (reset) begin
      switched    <= 1'b0;
      status_core <= 8'd0;
    end else begin
      if (commit_arrives) begin
        switched <= 1'b0;
      end else if (stage0_valid && slot_latest[emit.parity]) begin
        switched <= 1'b1;
      end
      status_core <= {stream_marker_error[2], guide_marker_error, stream_marker_error[1:0],
                      running, line_pending, switched, 1'b0};
    end
  end

endmodule
