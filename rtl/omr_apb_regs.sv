// ============================================================================
// omr_apb_regs.sv -- APB register file and committed set
// ============================================================================

module omr_apb_regs
  import omr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready_register,
  output logic         apb_slverr,
  output logic         command_valid,
  output omr_command_t command,
  input  logic         command_taken,
  input  logic         command_busy,
  output omr_config_t  committed_set,
  output logic         committed_occlusion_off,
  input  logic         core_in_reset,
  input  logic         both_in_reset_clear,
  input  logic [7:0]   core_status
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0] WORD_CONTROL     = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_BLOCK_ROWS  = 10'h002;
  localparam logic [9:0] WORD_EDGE_GAIN   = 10'h003;
  localparam logic [9:0] WORD_MATCH_GAIN  = 10'h004;
  localparam logic [9:0] WORD_BREAKPOINT0 = 10'h008;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // Address bits 1:0 and write data bits 15:10 have no function in the map.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        select_q;
  logic        enable_q;
  logic        write_q;

  always_ff @(posedge clk) begin
    address_q    <= apb_addr;
    select_q     <= apb_sel;
    enable_q     <= apb_enable;
    write_q      <= apb_write;
    write_data_q <= apb_wdata;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       hit_control;
  logic       hit_status;
  logic       hit_block_rows;
  logic       hit_edge_gain;
  logic       hit_match_gain;
  logic [3:0] hit_breakpoint;
  logic       address_listed;

  assign word           = address_q[11:2];
  assign hit_control    = word == WORD_CONTROL;
  assign hit_status     = word == WORD_STATUS;
  assign hit_block_rows = word == WORD_BLOCK_ROWS;
  assign hit_edge_gain  = word == WORD_EDGE_GAIN;
  assign hit_match_gain = word == WORD_MATCH_GAIN;

  for (genvar index = 0; index < 4; index++) begin : g_hit_breakpoint
    assign hit_breakpoint[index] = word == WORD_BREAKPOINT0 + 10'(index);
  end

  assign address_listed = hit_control | hit_status | hit_block_rows | hit_edge_gain
                        | hit_match_gain | (|hit_breakpoint);

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  logic       responded;
  logic       access;
  logic [2:0] control_bits;
  logic       control_write;
  logic       command_present;
  logic       control_done;
  logic       complete;
  logic       register_write;
  logic       commit_update;

  // The registered enable stays high for one cycle after the response, so a
  // transfer is answered once and the flag clears in its setup phase.
  assign access          = ~reset & select_q & enable_q & ~apb_ready_register & ~responded;
  assign control_write   = access & write_q & hit_control;
  assign control_bits    = write_data_q[2:0];
  assign command_present = |control_bits;

  // A CONTROL write launches its command. In core reset it completes without
  // one, but still after any command in flight, so that a COMMIT never
  // changes the committed set while the clk side may capture it.
  assign command_valid = control_write & command_present & ~core_in_reset;
  assign control_done  = command_valid ? command_taken : ~command_busy;

  assign complete       = access & (~(write_q & hit_control) | control_done);
  assign register_write = complete & write_q;
  assign commit_update  = register_write & hit_control & control_bits[0];

  // First of COMMIT, START and FLUSH
  always_comb begin
    casez (control_bits)
      3'b??1:  command = COMMAND_COMMIT;
      3'b1?0:  command = COMMAND_START;
      default: command = COMMAND_FLUSH;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apb_ready_register <= 1'b0;
      responded          <= 1'b0;
    end else begin
      apb_ready_register <= complete;
      responded          <= select_q & enable_q & (responded | apb_ready_register);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  omr_config_t           register_default;
  omr_config_t           registers;
  logic [8:0]            block_rows;
  logic [7:0]            edge_gain;
  logic [7:0]            match_gain;
  logic                  occlusion_off;
  omr_breakpoint_t [3:0] breakpoint;
  logic                  block_rows_clock;
  logic                  edge_gain_clock;
  logic                  match_gain_clock;
  logic [3:0]            breakpoint_clock;

  assign register_default = CONFIG_DEFAULT;

  omr_clock_gate u_block_rows_gate (
    .clk       (clk),
    .enable    (reset | (register_write & hit_block_rows)),
    .scan_en   (scan_en),
    .gated_clk (block_rows_clock)
  );

  always_ff @(posedge block_rows_clock) begin
    block_rows <= reset ? register_default.block_rows : write_data_q[8:0];
  end

  omr_clock_gate u_edge_gain_gate (
    .clk       (clk),
    .enable    (reset | (register_write & hit_edge_gain)),
    .scan_en   (scan_en),
    .gated_clk (edge_gain_clock)
  );

  always_ff @(posedge edge_gain_clock) begin
    edge_gain <= reset ? register_default.edge_gain : write_data_q[7:0];
  end

  omr_clock_gate u_match_gain_gate (
    .clk       (clk),
    .enable    (reset | (register_write & hit_match_gain)),
    .scan_en   (scan_en),
    .gated_clk (match_gain_clock)
  );

  // OCCLUSION_OFF is held beside the configuration set, not in it
  always_ff @(posedge match_gain_clock) begin
    match_gain    <= reset ? register_default.match_gain : write_data_q[7:0];
    occlusion_off <= reset ? 1'b0 : write_data_q[8];
  end

  for (genvar index = 0; index < 4; index++) begin : g_breakpoint
    omr_breakpoint_t written;
    omr_breakpoint_t value;

    assign written.pos   = write_data_q[9:0];
    assign written.level = write_data_q[23:16];
    assign written.slope = write_data_q[31:24];

    omr_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | (register_write & hit_breakpoint[index])),
      .scan_en   (scan_en),
      .gated_clk (breakpoint_clock[index])
    );

    always_ff @(posedge breakpoint_clock[index]) begin
      value <= reset ? register_default.breakpoint[index] : written;
    end

    assign breakpoint[index] = value;
  end

  assign registers.block_rows = block_rows;
  assign registers.edge_gain  = edge_gain;
  assign registers.match_gain = match_gain;
  assign registers.breakpoint = breakpoint;

  // --------------------------------------------------------------------------
  // Committed set
  // --------------------------------------------------------------------------

  logic committed_clock;

  // Only COMMIT and the power-up clear write it. The registers hold their
  // defaults throughout the APB reset, so the clear loads them as they are.
  // While a command is in flight the set is held data of the crossing, and
  // CONTROL writes wait.
  omr_clock_gate u_committed_gate (
    .clk       (clk),
    .enable    (both_in_reset_clear | commit_update),
    .scan_en   (scan_en),
    .gated_clk (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    committed_set           <= registers;
    committed_occlusion_off <= occlusion_off;
  end

  // --------------------------------------------------------------------------
  // Read data and error response
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [8:0]  status_value;

  // CORE_RESET holds until the reload owed after the reset has arrived
  assign status_value = {core_in_reset | core_status[0], core_status[7:1], command_busy};

  always_comb begin
    read_value = 32'd0;
    if (hit_status) begin
      read_value[8:0] = status_value;
    end
    if (hit_block_rows) begin
      read_value[8:0] = block_rows;
    end
    if (hit_edge_gain) begin
      read_value[7:0] = edge_gain;
    end
    if (hit_match_gain) begin
      read_value[8:0] = {occlusion_off, match_gain};
    end
    for (int index = 0; index < 4; index++) begin
      if (hit_breakpoint[index]) begin
        read_value = {breakpoint[index].slope, breakpoint[index].level, 6'd0, breakpoint[index].pos};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apb_rdata  <= 32'd0;
      apb_slverr <= 1'b0;
    end else begin
      apb_rdata  <= (complete & ~write_q) ? read_value : 32'd0;
      apb_slverr <= complete & ~address_listed;
    end
  end

endmodule
