# Sechelt-OMR limits, from the specification

kind = "block"
kit  = "asap7"
cells = 98000                        # ceiling: twice the planned 49,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power on top of each view's own. The specification assumes 3.5 mW
# for each 256x128 SRAM and 1.2 mW for each 128x64 macro. On the workload
# the 256x128 view gives 2.83 mW, so 0.7 mW is added. The 128x64 views
# already give more than 1.2 mW (5.5 mW for the register file, 2.8 mW for
# the record SRAM), so nothing is added to them.
[power.macro_mw]
fakeram_256x128 = 0.7

[timing]
max_delay_ns = 1.0                   # clk/pclk crossings and reset inputs

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name      = ["luma_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["guide_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["label_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["mask_*"]
modes     = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets, scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the workload run
[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 980

[[goal]]
figure = "bench_mask_latency_cycles"
max    = 20

# Outline, fixed at RTL freeze: 163.08 x 163.08 um from 53% utilization
[[goal]]
figure = "die_area_um2"
max    = 26596
