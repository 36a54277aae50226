# ============================================================================
# omr_eco_released_bench.toml -- released testbench on the ECO's netlists
# ============================================================================

# Release 1.3 only, run by make signoff at commit 7230955
# Run with --only gatesim. The design is the released one, so its
# testbench, cases and runs are exactly release 1.2's, while the netlists
# are the OCCLUSION_OFF change's: with the field clear, every run must pass
# on them as on release 1.2.
include = ["signoff/omr.limits.toml", "signoff/omr_power.toml"]
design  = "design.json"

[files]
synth = "build/omr/results/asap7/omr/occlusion_off/1_2_yosys.v"
odb   = "build/omr/results/asap7/omr/occlusion_off/6_final.odb"
gds   = "build/omr/results/asap7/omr/occlusion_off/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/omr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/omr_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"
