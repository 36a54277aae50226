# ============================================================================
# omr_grid_repair.toml -- sign-off of the supply grid repair (release 1.5)
# ============================================================================

# The layout is release 1.4's final database (run r26) after
# eco/grid_repair/eco.tcl, which removes one M7 piece of the supply grid and
# its V7 array; make grid-eco builds it. RTL, testbench and netlist are
# release 1.4's, so the design, the bench copy and files.synth are the same
# as in signoff/omr.toml.

include = ["signoff/omr.limits.toml", "signoff/omr_power.toml"]
# The bench is release 1.2's testbench with the tests of later changes,
# patched into a copy by make bench-src.
design  = "build/bench/src/design.json"

[files]
synth = "build/omr/results/asap7/omr/base/1_2_yosys.v"
odb   = "build/omr/results/asap7/omr/grid_repair/6_final.odb"
gds   = "build/omr/results/asap7/omr/grid_repair/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/omr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/omr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin clears its own domain's two-stage synchronizer, and presetn also sets the first stage of the APB logic reset's two-stage chain; each chain releases on its domain's clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync*request_toggle*", "u_config_sync*reload_sent*", "u_apb_reset_sync*held*"]
reason = "the request toggle, the reload flag and the APB logic reset each enter clk through a two-stage omr_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync*acknowledge_toggle*", "u_config_sync*reload_request*", "u_config_sync*reload_owed*", "u_core_reset_sync*stage2*",
          "u_frame_ctrl*status_core*"]
reason = "the acknowledge toggle, the reload request, the reload owed, the synchronized core reset and the status bits each enter pclk through a two-stage omr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs*committed_set*", "u_apb_regs*committed_occlusion_off*", "u_config_sync*held_command*"]
reason = "the committed set, its OCCLUSION_OFF and the command are held in pclk while a request is in flight, and clk loads them only on a new request from u_request_sync"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]",
          "apb_wdata[14]", "apb_wdata[15]"]
reason = "registers are word aligned, so the byte offset is not decoded, and no register has a field in write data bits 15 to 10"

[[allow]]
what   = "unread_input"
names  = ["guide_data[31]", "label_data[61]", "label_data[62]", "label_data[63]",
          "luma_prev_data[61]", "luma_prev_data[62]", "luma_prev_data[63]",
          "luma_next_data[61]", "luma_next_data[62]", "luma_next_data[63]"]
reason = "bits above the frame marker are unused in every stream word and are ignored on input (interface description, section 2.2)"

[[allow]]
what   = "constant_output"
names  = ["apb_rdata[10]", "apb_rdata[11]", "apb_rdata[12]", "apb_rdata[13]", "apb_rdata[14]", "apb_rdata[15]"]
reason = "no register has a field in bits 15 to 10, which read as zero (interface description, section 3.1)"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Cells, fill, pins, the clock tree and every signal wire stand as in the
# start database. The change adds M3 rectangles to the supply grid's via
# stacks and removes an M7 piece with its V7 array, whose M8 enclosure
# counts on M8; every other layer stays as it was.
[frozen]
start  = "build/omr/results/asap7/omr/base/6_final.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M4", "M5", "M6", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V8"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# VDD and VSS, whose shapes change; no signal net is touched
[[goal]]
figure = "nets_rerouted"
max    = 2
