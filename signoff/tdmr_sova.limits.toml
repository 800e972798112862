kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["det_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["det_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["llr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["fbus_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_llr_bits_per_kcycle"
min = 2000

[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# OUTLINE, FIXED AT RTL FREEZE
# 249.48 x 124.74 um, twice as wide as high, at 46% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 31120.0
max = 31120.3
