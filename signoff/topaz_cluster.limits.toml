# Topaz-ISP pixel cluster (topaz_cluster), the top level with six hardened tiles.
# Limits of the specification for ASAP7 at 800 MHz (SS, 0.63 V, 100 C).

kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 18,000 cells of the top level's own logic
cells = 36000

[limits]
# 2.5% per rail shared between levels: 1.7% at the top, 0.8% inside a tile
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# data nets; clock nets are held to 80 ps by the constraints
max_slew_ns = 0.150
# clock-domain crossings and asynchronous inputs: one period of clk
max_delay_ns = 1.25

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# hold 5 ps, setup 30 ps, every clock and mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

# stream input and output
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

# AHB-Lite and the interrupt
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.1]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained input rate of the workload run
[[goal]]
figure = "bench_msample_per_s"
min = 133.0

# outline at RTL freeze: six tiles at 54% utilization, channels of at most 12 um and the spine,
# 578.448 x 287.28 um, with about 1% for rounding
[[goal]]
figure = "die_area_um2"
max = 168000.0
