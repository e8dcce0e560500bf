kind = "block"
kit = "asap7"
# twice the estimate of the top's own cells
cells = 20000

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
# the top's share of the 2% drop; a band has 0.8
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_32x46 = 1.5

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_bins_per_cycle"
min = 8

# the outline set at RTL freeze: four bands in their outline,
# channels within 12 um, die 200.88 x 356.40 um
[[goal]]
figure = "die_area_um2"
max = 71594

# standard-cell power at full load, the macros' power left out
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
