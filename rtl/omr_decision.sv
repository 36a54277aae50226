// ============================================================================
// omr_decision.sv -- Normalization, class scores and mask decision
// ============================================================================

module omr_decision (
  input  logic             clk,
  input  logic [3:0][19:0] class_sum,
  input  logic [21:0]      total,
  input  logic [11:0]      match_error_fg,
  input  logic [11:0]      match_error_bg,
  input  logic [7:0]       match_gain,
  input  logic             occlusion_off,
  output logic [7:0]       mask
);

  // --------------------------------------------------------------------------
  // Reciprocal table, R = 32768 / (128 + i)
  // --------------------------------------------------------------------------

  function automatic logic [1151:0] reciprocal_table();
    logic [1151:0] values;
    for (int index = 0; index < 128; index++) begin
      values[9 * index +: 9] = 9'(32768 / (128 + index));
    end
    return values;
  endfunction

  localparam logic [1151:0] RECIPROCAL = reciprocal_table();

  // --------------------------------------------------------------------------
  // Stage 10: normalized sums and scaled match errors
  // --------------------------------------------------------------------------

  function automatic logic [11:0] scaled_error(input logic [11:0] match_error, input logic [7:0] gain);
    logic [19:0] product;
    product = 20'(match_error) * 20'(gain);
    return 12'(product >> 8);
  endfunction

  // A shift of 22 (T = 0) clears every shifted value, which gives i = 0 and
  // Sn_c = 0 as the formulas require.
  logic [4:0]       leading_zeros;
  logic [21:0]      shifted_total;
  logic [3:0][21:0] shifted_sum;
  logic [3:0][9:0]  stage10_normalized_sum;
  logic [6:0]       stage10_index;
  logic [1:0][11:0] stage10_scaled_error;

  always_comb begin
    leading_zeros = 5'd22;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (total[bit_index]) begin
        leading_zeros = 5'(21 - bit_index);
      end
    end
    shifted_total = total << leading_zeros;
    for (int label = 0; label < 4; label++) begin
      shifted_sum[label] = 22'(class_sum[label]) << leading_zeros;
    end
  end

  always_ff @(posedge clk) begin
    for (int label = 0; label < 4; label++) begin
      stage10_normalized_sum[label] <= 10'(shifted_sum[label] >> 12);
    end
    stage10_index           <= 7'(shifted_total >> 14);
    stage10_scaled_error[0] <= scaled_error(match_error_fg, match_gain);
    stage10_scaled_error[1] <= scaled_error(match_error_bg, match_gain);
  end

  // --------------------------------------------------------------------------
  // Stage 11: reciprocal and penalties
  // --------------------------------------------------------------------------

  logic [8:0]      stage11_reciprocal;
  logic [3:0][9:0] stage11_normalized_sum;
  logic [1:0][7:0] stage11_penalty;

  // The penalty clamp is placed here rather than behind the multiply in
  // stage 10 to keep that stage short.
  always_ff @(posedge clk) begin
    stage11_reciprocal     <= RECIPROCAL[9 * stage10_index +: 9];
    stage11_normalized_sum <= stage10_normalized_sum;
    for (int vector = 0; vector < 2; vector++) begin
      if (stage10_scaled_error[vector] > 12'd255) begin
        stage11_penalty[vector] <= 8'd255;
      end else begin
        stage11_penalty[vector] <= 8'(stage10_scaled_error[vector]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 12: normalized scores
  // --------------------------------------------------------------------------

  logic [3:0][8:0] stage12_normalized_score;
  logic [1:0][7:0] stage12_penalty;

  always_ff @(posedge clk) begin
    for (int label = 0; label < 4; label++) begin
      stage12_normalized_score[label] <= 9'((19'(stage11_normalized_sum[label]) * 19'(stage11_reciprocal)) >> 9);
    end
    stage12_penalty <= stage11_penalty;
  end

  // --------------------------------------------------------------------------
  // Stage 13: label and winning score
  // --------------------------------------------------------------------------

  // All six comparisons run in parallel. Ties go to the lower label, so a
  // label wins only over the lower labels strictly.
  logic [3:0][9:0] score;
  logic            wins_0;
  logic            wins_1;
  logic            wins_2;
  logic [1:0]      winning_label;
  logic [1:0]      stage13_label;
  logic [8:0]      stage13_score;

  assign score[0] = 10'(stage12_normalized_score[0]) - 10'(stage12_penalty[0]);
  assign score[1] = 10'(stage12_normalized_score[1]) - 10'(stage12_penalty[1]);
  assign score[2] = 10'(stage12_normalized_score[2]);
  assign score[3] = 10'(stage12_normalized_score[3]);

  assign wins_0 = ($signed(score[0]) >= $signed(score[1]))
               && ($signed(score[0]) >= $signed(score[2]))
               && ($signed(score[0]) >= $signed(score[3]));
  assign wins_1 = ($signed(score[1]) >= $signed(score[2]))
               && ($signed(score[1]) >= $signed(score[3]));
  assign wins_2 = ($signed(score[2]) >= $signed(score[3]));

  always_comb begin
    if (wins_0) begin
      winning_label = 2'd0;
    end else if (wins_1) begin
      winning_label = 2'd1;
    end else if (wins_2) begin
      winning_label = 2'd2;
    end else begin
      winning_label = 2'd3;
    end
  end

  // The winner is never below s_2 = n_2 >= 0, so max(0, s) is the score itself
  // and its sign bit is dropped.
  always_ff @(posedge clk) begin
    stage13_label <= winning_label;
    stage13_score <= 9'(score[winning_label]);
  end

  // --------------------------------------------------------------------------
  // Stage 14: mask
  // --------------------------------------------------------------------------

  // No class sum exceeds T, so the score is at most 257 and the weight fits
  // in 6 bits.
  // With OCCLUSION_OFF set for the pixel's frame, cover (2) and uncover (3)
  // leave as background (1) with their weight.
  logic [14:0] weight_sum;
  logic [1:0]  mask_label;
  logic [7:0]  stage14_mask;

  assign weight_sum = 15'(stage13_score) * 15'd63 + 15'd128;
  assign mask_label = (occlusion_off & stage13_label[1]) ? 2'd1 : stage13_label;

  always_ff @(posedge clk) begin
    stage14_mask <= {mask_label, 6'(weight_sum >> 8)};
  end

  assign mask = stage14_mask;

endmodule
