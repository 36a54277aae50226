// ============================================================================
// omr_reset_sync.sv -- reset synchronizer with test-mode bypass
// ============================================================================

module omr_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset,
  output logic reset_n,
  output logic reset_held
);

  logic stage1;
  logic stage2;
  logic held;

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

  // Assertion on a clock edge, release with reset_n. The flop samples
  // stage1, which is set one edge before stage2, so both release at one
  // edge. One stage is enough, because the flop has most of a clock period
  // to settle before any register reads it.
  always_ff @(posedge clk) begin
    held <= ~stage1;
  end

  // The pin acts directly in test mode, because both stages are left out of scan.
  assign reset_n    = test_mode ? reset_n_pin : stage2;
  assign reset      = ~reset_n;
  assign reset_held = test_mode ? ~reset_n_pin : held;

endmodule
