// ============================================================================
// omr_config_sync.sv -- command handshake between pclk and clk
// ============================================================================

// Timing exceptions. Every path between pclk and clk flops ends either at the
// first stage of an omr_sync or at the capture registers here, which load only
// when u_request_sync shows a new request. The held data (committed set and
// command) changes at the pclk edge that toggles the request and is sampled
// at the third clk edge after it at the earliest. These paths take
// set_max_delay 1.0 ns and set_false_path -hold in both directions.

module omr_config_sync
  import omr_pkg::*;
(
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         command_valid,
  input  omr_command_t command,
  output logic         command_taken,
  output logic         command_busy,
  input  omr_config_t  committed_set,
  input  logic         committed_occlusion_off,
  output logic         core_in_reset,
  output logic         both_in_reset_clear,
  output logic [7:0]   core_status,
  output logic         config_update,
  output logic         config_is_commit,
  output omr_config_t  config_data,
  output logic         config_occlusion_off,
  output logic         flush_command,
  output logic         start_command,
  input  logic [7:0]   status_core
);

  // ==========================================================================
  // pclk side
  // ==========================================================================

  logic         request_toggle;
  logic         reload_sent;
  logic         reload_owed_sync;
  omr_command_t held_command;
  logic         acknowledge_sync;
  logic         reload_request_sync;
  logic         in_flight;
  logic         reload_due;
  logic         reload_launch;
  logic         launch;

  // --------------------------------------------------------------------------
  // Synchronizers into pclk
  // --------------------------------------------------------------------------

  logic acknowledge_toggle;
  logic reload_request;
  logic reload_owed;

  omr_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  omr_sync u_reload_request_sync (
    .clk (pclk),
    .d   (reload_request),
    .q   (reload_request_sync)
  );

  omr_sync u_reload_owed_sync (
    .clk (pclk),
    .d   (reload_owed),
    .q   (reload_owed_sync)
  );

  omr_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  omr_sync #(.WIDTH(7)) u_status_sync (
    .clk (pclk),
    .d   (status_core[7:1]),
    .q   (core_status[7:1])
  );

  // Status bit 0 of the core carries nothing, so it reports the reload owed
  /* verilator lint_off UNUSEDSIGNAL */
  logic status_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign status_spare   = status_core[0];
  assign core_status[0] = reload_owed_sync;

  // --------------------------------------------------------------------------
  // Request side
  // --------------------------------------------------------------------------

  assign both_in_reset_clear = apb_reset & core_in_reset;
  assign in_flight           = request_toggle ^ acknowledge_sync;

  // RELOAD is owed from the core reset until the clk side has taken it. The
  // owed level lasts until a reload launched here arrives, so it is seen
  // here even after a core reset too short for u_core_reset_sync, and no
  // command can overtake the reload.
  assign reload_due    = ~core_in_reset & reload_owed_sync;
  assign command_busy  = in_flight | reload_due;
  assign reload_launch = ~apb_reset & ~core_in_reset & ~in_flight & reload_request_sync & ~reload_sent;
  assign command_taken = command_valid & ~command_busy;
  assign launch        = reload_launch | command_taken;

  // An APB reset alone holds the request toggle. It equals the synchronized
  // acknowledge unless a command is in flight, and that command is left to
  // complete, because pulling the toggle back would itself read as a request.
  always_ff @(posedge pclk) begin
    if (both_in_reset_clear) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (reload_launch) begin
      held_command <= COMMAND_RELOAD;
    end else if (command_taken) begin
      held_command <= command;
    end
  end

  // The reload level is a four-phase handshake. The sent flag rises with the
  // launch and falls once the level is seen low, and the clk side raises the
  // level again only after that, so a short core reset cannot hide a second
  // request.
  always_ff @(posedge pclk) begin
    if (both_in_reset_clear | ~reload_request_sync) begin
      reload_sent <= 1'b0;
    end else if (reload_launch) begin
      reload_sent <= 1'b1;
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  logic         request_sync;
  logic         apb_in_reset;
  logic         reload_sent_sync;
  logic         new_request;
  logic         delivered;
  omr_command_t captured_command;
  logic         accepted;
  logic         reload_accepted;
  logic         capture_clock;

  // --------------------------------------------------------------------------
  // Synchronizers into clk
  // --------------------------------------------------------------------------

  omr_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  omr_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_reset),
    .q   (apb_in_reset)
  );

  omr_sync u_reload_sent_sync (
    .clk (clk),
    .d   (reload_sent),
    .q   (reload_sent_sync)
  );

  // --------------------------------------------------------------------------
  // Acknowledge and capture
  // --------------------------------------------------------------------------

  // A request that arrives in core reset is acknowledged and dropped
  assign new_request = ~core_reset & (request_sync ^ acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (core_reset & apb_in_reset) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_sync;
    end
  end

  omr_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (new_request),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    config_data          <= committed_set;
    config_occlusion_off <= committed_occlusion_off;
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      captured_command <= held_command;
    end
  end

  always_ff @(posedge clk) begin
    delivered <= new_request;
  end

  // --------------------------------------------------------------------------
  // Reload request and delivery
  // --------------------------------------------------------------------------

  // Until the reload has arrived, any other command is taken as one that was
  // in flight at the reset and is dropped. A RELOAD counts only once this
  // reset's request is up, because one launched for an earlier reset can
  // arrive after a short second reset has ended.
  assign reload_accepted = delivered & reload_request & (captured_command == COMMAND_RELOAD);
  assign accepted        = delivered & (~reload_owed | reload_accepted);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reload_owed    <= 1'b1;
      reload_request <= 1'b0;
    end else begin
      reload_owed    <= reload_owed & ~reload_accepted;
      reload_request <= reload_owed & ~reload_accepted & (reload_request | ~reload_sent_sync);
    end
  end

  assign config_update    = accepted & ((captured_command == COMMAND_COMMIT) | (captured_command == COMMAND_RELOAD));
  assign config_is_commit = captured_command == COMMAND_COMMIT;
  assign flush_command    = accepted & (captured_command == COMMAND_FLUSH);
  assign start_command    = accepted & (captured_command == COMMAND_START);

endmodule
