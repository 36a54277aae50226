// ============================================================================
// reset_phase_probe.sv -- SDF annotation and launch probes of a netlist
// ============================================================================

// A second root beside omr_tb, built by run_reset_phase.sh alone. The
// script names the netlist's registers in the OMR_PROBE_* defines.

module reset_phase_probe;

`ifdef OMR_SDF
  initial $sdf_annotate(`OMR_SDF, omr_tb.dut);
`endif

  task automatic report(string name);
    if (omr_tb.launch_ns > 0.0)
      $display("reset_phase_probe: %s changed at %0.3f ns, %0.0f ps from the launch edge", name, $realtime,
               ($realtime - omr_tb.launch_ns) * 1000.0);
  endtask

`ifdef OMR_PROBE_TOGGLE
  always @(`OMR_PROBE_TOGGLE) report("request_toggle");
`endif
`ifdef OMR_PROBE_SENT
  always @(`OMR_PROBE_SENT) report("reload_sent");
`endif
`ifdef OMR_PROBE_COMMAND0
  always @(`OMR_PROBE_COMMAND0) report("held_command");
`endif
`ifdef OMR_PROBE_COMMAND1
  always @(`OMR_PROBE_COMMAND1) report("held_command");
`endif
`ifdef OMR_PROBE_COMMITTED
  always @(`OMR_PROBE_COMMITTED) report("committed_occlusion_off");
`endif

endmodule
