# ============================================================================
# omr.toml -- sign-off configuration of the omr block
# ============================================================================

include = ["signoff/omr.limits.toml", "signoff/omr_power.toml"]
# The bench is release 1.2's testbench with the tests of later changes,
# patched into a copy by make bench-src.
design  = "build/bench/src/design.json"

[files]
synth = "build/omr/results/asap7/omr/base/1_2_yosys.v"
odb   = "build/omr/results/asap7/omr/base/6_final.odb"
gds   = "build/omr/results/asap7/omr/base/6_final.gds"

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
