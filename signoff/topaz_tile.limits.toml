# Topaz-ISP pixel tile (topaz_tile), hardened and placed six times in the cluster.
# Limits of the specification for ASAP7 at 800 MHz (SS, 0.63 V, 100 C).
# The tile's port budgets are the implementation's partition budgets and stand in its own configuration.

kind = "block"
kit = "asap7"

# ceiling: twice the tile estimate of 27,000 cells at two processing elements
cells = 54000

[limits]
# 2.5% per rail shared between levels: 0.8% inside the tile, 1.7% at the top
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

[timing]
# data nets; clock nets are held to 80 ps by the constraints
max_slew_ns = 0.150

# functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

# hold 5 ps, setup 30 ps, every clock and mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

# SRAM power for IR drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2

# outline at RTL freeze: a core of 22,126 um2 at 54% utilization and a die of 181.872 x 125.28 um,
# with about 1% for the die's margins and rounding
[[goal]]
figure = "die_area_um2"
max = 23000.0
