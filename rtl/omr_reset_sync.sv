// ============================================================================
// omr_reset_sync.sv -- reset synchronizer with test-mode bypass
// ============================================================================

module omr_reset_sync #(
  parameter bit HELD = 1'b0
) (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset,
  output logic reset_n,
  output logic reset_held
);

  logic stage1;
  logic stage2;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n_pin) begin
    if (!reset_n_pin) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The pin acts directly in test mode, because the stages are left out of scan.
  assign reset_n = test_mode ? reset_n_pin : stage2;
  assign reset   = ~reset_n;

  // Copy asserted on a clock edge and released with reset_n. held_stage is
  // set with the pin and cleared at the edge that sets stage1, so held falls
  // at the edge that sets stage2. It is a set flop rather than a copy of
  // stage1, so that synthesis cannot merge the two and leave stage1 with two
  // loads. held samples an asynchronous edge, but has most of a clock period
  // to settle before any register reads it. Without HELD the copy is reset.
  if (HELD) begin : g_held
    logic held_stage;
    logic held;

    always_ff @(posedge clk or negedge reset_n_pin) begin
      if (!reset_n_pin) begin
        held_stage <= 1'b1;
      end else begin
        held_stage <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      held <= held_stage;
    end

    assign reset_held = test_mode ? ~reset_n_pin : held;
  end else begin : g_plain
    assign reset_held = reset;
  end

endmodule
