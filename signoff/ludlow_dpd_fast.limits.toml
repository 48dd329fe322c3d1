# Ludlow-DPD speed grade fast, flat ASAP7 block: the specification's limits at 1351.68 MHz
# (11 x the 122.88 MHz radio reference), AXI at half that, in the same outline

kind = "block"
kit = "asap7"

# planned about 50,000 placed cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the static drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7398
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.4796
uncertainty_ns = [0.008, 0.0444]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# functional port budgets, in ps as for the 1228.8 MHz grade: the neighbouring blocks' delays do not shrink
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["carrier_*", "peaking_*"]
modes = ["func"]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
input_pct = [0.0, 50.0]

# scan ports in every mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_forward_samples_per_cycle"
min = 1.0

[[goal]]
figure = "engine_cycle_margin"
value = "2 * bench_memory_depth + 3 - bench_engine_cycles_per_sample"
min = 0.0

[[goal]]
figure = "bench_carrier_latency_cycles"
max = 17

[[goal]]
figure = "bench_peaking_latency_cycles"
max = 17

[[goal]]
figure = "output_latency_difference"
value = "abs(bench_carrier_latency_cycles - bench_peaking_latency_cycles)"
max = 0.0

# outline fixed at RTL freeze: 2:1 die of 240.840 x 120.420 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 29002.0
