kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8333

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_g*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pclk_g*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_sustained_rpc"
min = 0.8

[[goal]]
figure = "bench_hit_latency_max"
max = 7

[[goal]]
figure = "bench_fill_latency_max"
max = 6

# Outline at RTL freeze: 42,982 um2 of cells, scan swap, taps and macros at 63% utilization gives a
# core of 350.46 x 194.67 um (1.8:1); with 2.16 um for the pins on each side the die is 70,598 um2.
# The window of 1% each way leaves room for rounding to sites and rows.
[[goal]]
figure = "die_area_um2"
min = 69900
max = 71300
