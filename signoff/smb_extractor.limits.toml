kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.709

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rec_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeregfile_128x64 = 0.6
macro_mw.fakeregfile_64x64 = 0.6

[[goal]]
figure = "bench_ingress_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_dispatch_latency_cycles"
max = 6

[[goal]]
figure = "bench_pairing_latency_cycles"
max = 19

[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Outline at RTL freeze: 420 x 210 um, the 2:1 rectangle that holds the frozen design at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 88200
