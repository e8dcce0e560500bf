kind = "block"
kit = "asap7"
# twice the profile revision's estimate
cells = 54000

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
# the band's share of the 2% drop; the top has 1.2
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.5

# the outline set at RTL freeze for 51% base utilization:
# die 153.36 x 76.68 um, kept by both revisions
[[goal]]
figure = "die_area_um2"
min = 11750
max = 11760

# standard-cell power at full load, the macros' power left out
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
