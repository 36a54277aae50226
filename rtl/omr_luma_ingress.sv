// ============================================================================
// omr_luma_ingress.sv -- luma stream ingress and line write buffer
// ============================================================================

module omr_luma_ingress (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       running,
  // Bits 63:61 of a word carry nothing and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                luma_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       luma_valid,
  output logic                       luma_ready_register,
  input  logic [1:0]                 slot_valid,
  input  logic [1:0][1:0]            slot_frame,
  input  omr_pkg::omr_config_t [1:0] slot_config,
  output logic                       slot_open,
  output logic [1:0]                 slot_open_frame,
  input  logic [15:0]                write_limit,
  output logic [15:0]                lines_done,
  output logic                       marker_error,
  output logic                       write_valid,
  output logic [4:0]                 write_line,
  output logic [3:0]                 write_word,
  output logic [119:0]               write_data,
  input  logic                       write_accept
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic [60:0] input_word;
  logic        input_valid;
  logic        ready_previous;
  logic        taken;
  logic        marker;

  always_ff @(posedge clk) begin
    input_word  <= luma_data[60:0];
    input_valid <= luma_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_previous <= 1'b0;
    end else begin
      ready_previous <= luma_ready_register;
    end
  end

  assign taken  = input_valid & ready_previous;
  assign marker = input_word[60];

  // --------------------------------------------------------------------------
  // Frame position of the next item
  // --------------------------------------------------------------------------

  logic        seeking;
  logic        frame_ready;
  logic [1:0]  frame_number;
  logic [4:0]  word_count;
  logic [11:0] line_count;
  logic [8:0]  last_block_row;
  logic        push;
  logic        line_end;
  logic        last_line;
  logic        frame_end;
  logic        first_position;
  logic        first_offered;
  logic        slot_held;
  logic        frame_confirm;
  logic        line_clock;
  logic        block_row_clock;

  assign push           = taken & (~seeking | marker);
  assign line_end       = word_count == 5'd31;
  assign last_line      = line_count == {last_block_row, 3'b111};
  assign frame_end      = line_end & last_line;
  assign first_position = (word_count == 5'd0) & (line_count == 12'd0);

  // The slot is requested only while the first item of the frame is in the port
  // register, so an item that is withdrawn before the slot frees claims nothing.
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
      word_count   <= 5'd0;
      marker_error <= 1'b0;
    end else begin
      if (push) begin
        seeking    <= 1'b0;
        word_count <= word_count + 5'd1;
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

  omr_clock_gate u_gate_line (
    .clk       (clk),
    .enable    (reset | (push & line_end)),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  always_ff @(posedge line_clock) begin
    if (reset | last_line) begin
      line_count <= 12'd0;
    end else begin
      line_count <= line_count + 12'd1;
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
  // Write buffer, two SRAM words of two stream words each
  // --------------------------------------------------------------------------

  logic [1:0][119:0] buffer_pair;
  logic              fill_slot;
  logic              fill_high;
  logic              read_slot;
  logic [1:0]        pair_count;
  logic              pop;
  logic [2:0]        occupancy;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        half_clock;
      logic [59:0] half_word;

      omr_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & (fill_slot == 1'(slot)) & (fill_high == 1'(half))),
        .scan_en   (scan_en),
        .gated_clk (half_clock)
      );

      always_ff @(posedge half_clock) begin
        half_word <= input_word[59:0];
      end

      assign buffer_pair[slot][60*half +: 60] = half_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot  <= 1'b0;
      fill_high  <= 1'b0;
      read_slot  <= 1'b0;
      pair_count <= 2'd0;
    end else begin
      if (push) begin
        fill_high <= ~fill_high;
      end

      if (push & fill_high) begin
        fill_slot <= ~fill_slot;
      end

      if (pop) begin
        read_slot <= ~read_slot;
      end

      pair_count <= pair_count + {1'b0, push & fill_high} - {1'b0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // SRAM write and line count
  // --------------------------------------------------------------------------

  logic [3:0]  word_written;
  logic [15:0] line_written;
  logic        line_allowed;
  logic [15:0] limit_distance;
  logic        line_complete;
  logic        line_written_clock;

  assign write_valid   = (pair_count != 2'd0) & line_allowed;
  assign write_line    = line_written[4:0];
  assign write_word    = word_written;
  assign write_data    = buffer_pair[read_slot];
  assign pop           = write_valid & write_accept;
  assign line_complete = pop & (word_written == 4'd15);
  assign lines_done    = line_written;

  // Counts are modular, so the limit is compared by the sign of the difference.
  // The check is registered, which is safe because write_limit never decreases.
  assign limit_distance = write_limit - line_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_written <= 4'd0;
      line_allowed <= 1'b0;
    end else begin
      if (pop) begin
        word_written <= word_written + 4'd1;
      end

      if (line_complete) begin
        line_allowed <= ~limit_distance[15] & (limit_distance != 16'd0);
      end else begin
        line_allowed <= ~limit_distance[15];
      end
    end
  end

  omr_clock_gate u_gate_line_written (
    .clk       (clk),
    .enable    (reset | line_complete),
    .scan_en   (scan_en),
    .gated_clk (line_written_clock)
  );

  always_ff @(posedge line_written_clock) begin
    if (reset) begin
      line_written <= 16'd0;
    end else begin
      line_written <= line_written + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is registered, so an item may still arrive at the edge after ready
  // falls. The decision counts the item in the port register and a possible
  // item at the next edge, both for buffer room and for the frame position,
  // because the first item of a frame must not be taken before its slot is held.
  logic next_to_last_item;
  logic beyond_frame;
  logic ready_next;

  assign occupancy         = {pair_count, fill_high} + {2'b0, push} - {1'b0, pop, 1'b0};
  assign next_to_last_item = last_line & (word_count == 5'd30);
  assign beyond_frame      = (frame_end & (taken | luma_ready_register))
                           | (next_to_last_item & taken & luma_ready_register);

  assign ready_next = running
                    & ((occupancy + {2'b0, luma_ready_register}) <= 3'd3)
                    & (seeking ? ~(taken & marker) : (frame_ready & ~beyond_frame));

  always_ff @(posedge clk) begin
    if (reset) begin
      luma_ready_register <= 1'b0;
    end else begin
      luma_ready_register <= ready_next;
    end
  end

endmodule
