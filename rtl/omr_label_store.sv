// ============================================================================
// omr_label_store.sv -- block record ingress, store and tap window
// ============================================================================

module omr_label_store (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 running,
  // Bits 63:61 of a record word carry nothing and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                          label_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 label_valid,
  output logic                                 label_ready_register,
  input  logic [1:0]                           slot_valid,
  input  logic [1:0][1:0]                      slot_frame,
  input  omr_pkg::omr_config_t [1:0]           slot_config,
  output logic                                 slot_open,
  output logic [1:0]                           slot_open_frame,
  input  logic [12:0]                          write_limit,
  output logic [12:0]                          rows_done,
  output logic                                 marker_error,
  input  logic                                 launch_valid,
  input  logic [6:0]                           launch_x,
  // Only the block row of a line and the row base modulo 8 are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                          launch_y,
  input  logic [12:0]                          launch_row_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]                           launch_block_rows,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                          preload_y,
  input  logic [12:0]                          preload_row_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]                           preload_block_rows,
  output logic [omr_pkg::TAPS-1:0][29:0]       tap_mean,
  output logic [omr_pkg::TAPS-1:0][1:0]        tap_label,
  output logic [27:0]                          own_vectors,
  output logic                                 rec_ce,
  output logic                                 rec_we,
  output logic [6:0]                           rec_addr,
  output logic [63:0]                          rec_wdata,
  // Bits 63:60 of a record are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                          rec_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int TAP_COLS     = omr_pkg::TAP_COLS;
  localparam int TAP_ROWS     = omr_pkg::TAP_ROWS;
  localparam int COLUMN_FIRST = -((TAP_COLS - 1) / 2);
  localparam int COLUMN_LAST  = TAP_COLS - 1 + COLUMN_FIRST;
  localparam int ROW_FIRST    = -((TAP_ROWS - 1) / 2);

  // ==========================================================================
  // Record stream ingress
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic [60:0] input_word;
  logic        input_valid;
  logic        ready_previous;
  logic        taken;
  logic        marker;

  always_ff @(posedge clk) begin
    input_word  <= label_data[60:0];
    input_valid <= label_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_previous <= 1'b0;
    end else begin
      ready_previous <= label_ready_register;
    end
  end

  assign taken  = input_valid & ready_previous;
  assign marker = input_word[60];

  // --------------------------------------------------------------------------
  // Frame position of the next record
  // --------------------------------------------------------------------------

  logic       seeking;
  logic       frame_ready;
  logic [1:0] frame_number;
  logic [3:0] column_count;
  logic [8:0] row_count;
  logic [8:0] last_block_row;
  logic       push;
  logic       row_end;
  logic       last_row;
  logic       frame_end;
  logic       first_position;
  logic       first_offered;
  logic       slot_held;
  logic       frame_confirm;
  logic       row_clock;
  logic       block_row_clock;

  assign push           = taken & (~seeking | marker);
  assign row_end        = column_count == 4'd15;
  assign last_row       = row_count == last_block_row;
  assign frame_end      = row_end & last_row;
  assign first_position = (column_count == 4'd0) & (row_count == 9'd0);

  // The slot is requested only while the first record of the frame is in the port
  // register, so a record that is withdrawn before the slot frees claims nothing.
  assign first_offered   = seeking ? (running & input_valid & marker) : (~frame_ready & input_valid);
  assign slot_held       = slot_valid[frame_number[0]] & (slot_frame[frame_number[0]] == frame_number);
  assign slot_open       = first_offered & ~slot_valid[frame_number[0]];
  assign frame_confirm   = ~seeking & ~frame_ready & slot_held;
  assign slot_open_frame = frame_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      seeking      <= 1'b1;
      frame_ready  <= 1'b0;
      frame_number <= 2'd0;
      column_count <= 4'd0;
      marker_error <= 1'b0;
    end else begin
      if (push) begin
        seeking      <= 1'b0;
        column_count <= column_count + 4'd1;
      end

      if (push & frame_end) begin
        frame_ready  <= 1'b0;
        frame_number <= frame_number + 2'd1;
      end else if (frame_confirm) begin
        frame_ready <= 1'b1;
      end

      if (taken & ~seeking & (marker != first_position)) begin
        marker_error <= 1'b1;
      end
    end
  end

  omr_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (reset | (push & row_end)),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    if (reset | last_row) begin
      row_count <= 9'd0;
    end else begin
      row_count <= row_count + 9'd1;
    end
  end

  // frame height, taken from the slot once it is held
  omr_clock_gate u_gate_block_rows (
    .clk       (clk),
    .enable    (frame_confirm),
    .scan_en   (scan_en),
    .gated_clk (block_row_clock)
  );

  always_ff @(posedge block_row_clock) begin
    last_block_row <= slot_config[frame_number[0]].block_rows - 9'd1;
  end

  // --------------------------------------------------------------------------
  // Write buffer, two records
  // --------------------------------------------------------------------------

  logic [1:0][59:0] record_buffer;
  logic             fill_index;
  logic             read_index;
  logic [1:0]       record_count;
  logic             pop;
  logic [1:0]       occupancy;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clock;
    logic [59:0] entry_record;

    omr_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (fill_index == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_record <= input_word[59:0];
    end

    assign record_buffer[entry] = entry_record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_index   <= 1'b0;
      read_index   <= 1'b0;
      record_count <= 2'd0;
    end else begin
      if (push) begin
        fill_index <= ~fill_index;
      end

      if (pop) begin
        read_index <= ~read_index;
      end

      record_count <= record_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is registered, so a record may still arrive at the edge after ready
  // falls. The decision counts the record in the port register and a possible
  // record at the next edge, both for buffer room and for the frame position,
  // because the first record of a frame must not be taken before its slot is held.
  logic next_to_last_record;
  logic beyond_frame;
  logic ready_next;

  assign occupancy           = record_count + {1'b0, push} - {1'b0, pop};
  assign next_to_last_record = last_row & (column_count == 4'd14);
  assign beyond_frame        = (frame_end & (taken | label_ready_register))
                             | (next_to_last_record & taken & label_ready_register);

  assign ready_next = running
                    & ((occupancy + {1'b0, label_ready_register}) <= 2'd1)
                    & (seeking ? ~(taken & marker) : (frame_ready & ~beyond_frame));

  always_ff @(posedge clk) begin
    if (reset) begin
      label_ready_register <= 1'b0;
    end else begin
      label_ready_register <= ready_next;
    end
  end

  // ==========================================================================
  // Record SRAM
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Record write and row count
  // --------------------------------------------------------------------------

  logic        read_active;
  logic [6:0]  read_address;
  logic [3:0]  column_written;
  logic [12:0] row_written;
  logic        row_allowed;
  logic [12:0] limit_distance;
  logic        record_write;
  logic        row_complete;
  logic        row_written_clock;

  assign record_write = (record_count != 2'd0) & row_allowed & ~read_active;
  assign pop          = record_write;
  assign row_complete = record_write & (column_written == 4'd15);
  assign rows_done    = row_written;

  // Counts are modular, so the limit is compared by the sign of the difference.
  // The check is registered, which is safe because write_limit never decreases.
  assign limit_distance = write_limit - row_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_written <= 4'd0;
      row_allowed    <= 1'b0;
    end else begin
      if (record_write) begin
        column_written <= column_written + 4'd1;
      end

      if (row_complete) begin
        row_allowed <= ~limit_distance[12] & (limit_distance != 13'd0);
      end else begin
        row_allowed <= ~limit_distance[12];
      end
    end
  end

  omr_clock_gate u_gate_row_written (
    .clk       (clk),
    .enable    (reset | row_complete),
    .scan_en   (scan_en),
    .gated_clk (row_written_clock)
  );

  always_ff @(posedge row_written_clock) begin
    if (reset) begin
      row_written <= 13'd0;
    end else begin
      row_written <= row_written + 13'd1;
    end
  end

  // Reads have priority, and a record write waits for a cycle with no read.
  assign rec_ce    = read_active | record_write;
  assign rec_we    = record_write;
  assign rec_addr  = read_active ? read_address : {row_written[2:0], column_written};
  assign rec_wdata = {4'd0, record_buffer[read_index]};

  // ==========================================================================
  // Tap window
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Column read at each block start
  // --------------------------------------------------------------------------

  // At the start of block b the column that enters the window at block b + 1
  // is read, with its rows clamped to the frame. Past the right edge the
  // entering column is a duplicate, and the first columns of the next pass
  // are read in its place. The own-block vectors of block b + 1 follow as
  // one more read.
  logic                         block_start;
  logic                         block_end;
  logic [3:0]                   launch_block;
  logic [4:0]                   entering_column;
  logic                         entering_preload;
  logic                         vector_preload;
  logic [2:0]                   vector_block_row;
  logic [2:0]                   vector_base;
  logic [TAP_ROWS-1:0][2:0]     next_row_address;
  logic [TAP_ROWS-1:0][2:0]     read_row_address;
  logic [3:0]                   read_column;
  logic [2:0]                   read_vector_row;
  logic [3:0]                   read_vector_column;
  logic                         read_setup_clock;

  assign launch_block     = launch_x[6:3];
  assign block_start      = launch_valid & (launch_x[2:0] == 3'd0);
  assign block_end        = launch_valid & (launch_x[2:0] == 3'd7);
  assign entering_column  = {1'b0, launch_block} + 5'(COLUMN_LAST + 1);
  assign entering_preload = entering_column[4];
  assign vector_preload   = launch_block == 4'd15;

  assign vector_block_row = vector_preload ? preload_y[5:3]        : launch_y[5:3];
  assign vector_base      = vector_preload ? preload_row_base[2:0] : launch_row_base[2:0];

  // Both passes are clamped in parallel and the result is selected late,
  // because launch_x arrives late in the cycle.
  function automatic logic [2:0] row_address(input logic [8:0] block_row, input logic [8:0] block_rows,
                                             input logic [2:0] base, input logic [10:0] offset);
    logic signed [10:0] frame_row;
    logic        [2:0]  clamped_row;

    frame_row = $signed({2'b00, block_row}) + $signed(offset);

    if (frame_row < 0) begin
      clamped_row = 3'd0;
    end else if (frame_row >= $signed({2'b00, block_rows})) begin
      clamped_row = block_rows[2:0] - 3'd1;
    end else begin
      clamped_row = frame_row[2:0];
    end

    return base + clamped_row;
  endfunction

  for (genvar row = 0; row < TAP_ROWS; row++) begin : g_row_clamp
    logic [2:0] launch_address;
    logic [2:0] preload_address;

    assign launch_address  = row_address(launch_y[11:3], launch_block_rows, launch_row_base[2:0], 11'(ROW_FIRST + row));
    assign preload_address = row_address(preload_y[11:3], preload_block_rows, preload_row_base[2:0], 11'(ROW_FIRST + row));

    assign next_row_address[row] = entering_preload ? preload_address : launch_address;
  end

  omr_clock_gate u_gate_read_setup (
    .clk       (clk),
    .enable    (block_start),
    .scan_en   (scan_en),
    .gated_clk (read_setup_clock)
  );

  always_ff @(posedge read_setup_clock) begin
    read_row_address   <= next_row_address;
    read_column        <= entering_column[3:0];
    read_vector_row    <= vector_base + vector_block_row;
    read_vector_column <= launch_block + 4'd1;
  end

  // --------------------------------------------------------------------------
  // Read sequence, TAP_ROWS records then the vectors
  // --------------------------------------------------------------------------

  logic [2:0] read_step;
  logic       capture_active;
  logic [2:0] capture_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active    <= 1'b0;
      read_step      <= 3'd0;
      capture_active <= 1'b0;
      capture_step   <= 3'd0;
    end else begin
      if (block_start) begin
        read_active <= 1'b1;
        read_step   <= 3'd0;
      end else if (read_active) begin
        read_active <= read_step != 3'(TAP_ROWS);
        read_step   <= read_step + 3'd1;
      end

      capture_active <= read_active;
      capture_step   <= read_step;
    end
  end

  always_comb begin
    read_address = {read_vector_row, read_vector_column};

    for (int k = 0; k < TAP_ROWS; k++) begin
      if (read_step == 3'(k)) begin
        read_address = {read_row_address[k], read_column};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Incoming column, captured in the cycle after each read
  // --------------------------------------------------------------------------

  // Each entry holds record bits 59:28, the means and the label.
  logic [TAP_ROWS-1:0][31:0] incoming_column;
  logic [27:0]               incoming_vectors;
  logic                      incoming_vectors_clock;

  for (genvar row = 0; row < TAP_ROWS; row++) begin : g_incoming
    logic        incoming_clock;
    logic [31:0] incoming_record;

    omr_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_active & (capture_step == 3'(row))),
      .scan_en   (scan_en),
      .gated_clk (incoming_clock)
    );

    always_ff @(posedge incoming_clock) begin
      incoming_record <= rec_rdata[59:28];
    end

    assign incoming_column[row] = incoming_record;
  end

  omr_clock_gate u_gate_incoming_vectors (
    .clk       (clk),
    .enable    (capture_active & (capture_step == 3'(TAP_ROWS))),
    .scan_en   (scan_en),
    .gated_clk (incoming_vectors_clock)
  );

  always_ff @(posedge incoming_vectors_clock) begin
    incoming_vectors <= rec_rdata[27:0];
  end

  // --------------------------------------------------------------------------
  // Window shift after the last launch of each block
  // --------------------------------------------------------------------------

  // The window shifts one column after launch 8b + 7, so it is in place for
  // launch 8b + 8. Columns left of 0 hold copies of column 0 from the pass
  // start, and the last column holds at column 15, so every tap reads its
  // clamped record directly. After launch 127 the window loads the next pass
  // from the preload columns and the incoming column.
  logic                                       pass_end;
  logic                                       hold_last;
  logic [TAP_COLS-1:0][TAP_ROWS-1:0][31:0]    window;
  logic [COLUMN_LAST-1:0][TAP_ROWS-1:0][31:0] preload_column;
  logic                                       window_clock;
  logic                                       last_column_clock;
  logic                                       preload_clock;
  logic                                       own_vectors_clock;

  assign pass_end  = launch_block == 4'd15;
  assign hold_last = entering_preload & ~pass_end;

  omr_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (block_end),
    .scan_en   (scan_en),
    .gated_clk (window_clock)
  );

  omr_clock_gate u_gate_last_column (
    .clk       (clk),
    .enable    (block_end & ~hold_last),
    .scan_en   (scan_en),
    .gated_clk (last_column_clock)
  );

  omr_clock_gate u_gate_preload (
    .clk       (clk),
    .enable    (block_end & hold_last),
    .scan_en   (scan_en),
    .gated_clk (preload_clock)
  );

  omr_clock_gate u_gate_own_vectors (
    .clk       (clk),
    .enable    (block_end),
    .scan_en   (scan_en),
    .gated_clk (own_vectors_clock)
  );

  for (genvar column = 0; column < TAP_COLS - 1; column++) begin : g_window
    localparam int PRELOAD_INDEX = (column + COLUMN_FIRST > 0) ? column + COLUMN_FIRST : 0;

    logic [TAP_ROWS-1:0][31:0] window_column;

    always_ff @(posedge window_clock) begin
      if (pass_end) begin
        window_column <= preload_column[PRELOAD_INDEX];
      end else begin
        window_column <= window[column + 1];
      end
    end

    assign window[column] = window_column;
  end

  logic [TAP_ROWS-1:0][31:0] last_column;

  always_ff @(posedge last_column_clock) begin
    last_column <= incoming_column;
  end

  assign window[TAP_COLS-1] = last_column;

  for (genvar column = 0; column < COLUMN_LAST; column++) begin : g_preload
    logic [TAP_ROWS-1:0][31:0] stored_column;

    if (column == COLUMN_LAST - 1) begin : g_from_incoming
      always_ff @(posedge preload_clock) begin
        stored_column <= incoming_column;
      end
    end else begin : g_from_next
      always_ff @(posedge preload_clock) begin
        stored_column <= preload_column[column + 1];
      end
    end

    assign preload_column[column] = stored_column;
  end

  always_ff @(posedge own_vectors_clock) begin
    own_vectors <= incoming_vectors;
  end

  // --------------------------------------------------------------------------
  // Tap outputs, index column * TAP_ROWS + row
  // --------------------------------------------------------------------------

  for (genvar column = 0; column < TAP_COLS; column++) begin : g_tap_column
    for (genvar row = 0; row < TAP_ROWS; row++) begin : g_tap_row
      assign tap_mean[column * TAP_ROWS + row]  = window[column][row][31:2];
      assign tap_label[column * TAP_ROWS + row] = window[column][row][1:0];
    end
  end

endmodule
