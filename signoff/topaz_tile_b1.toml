include = "signoff/topaz_tile.limits.toml"
design = "designs/topaz_tile_b1.json"

# revision B1: the metal-only change of the routed B0 tile with spare cells, proved equal to the patched RTL
[files]
synth = "build/eco-b1/synth/topaz_tile/synth.v"
def = "build/flow/topaz_tile_b1/final.def"
gds = "build/flow/topaz_tile_b1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/topaz_tile_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_tile_b0.shift.sdc"]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# partition budget, with 938 ps outside the tile and 312 ps inside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.938]
output_ns = [0.0, 0.938]

# 75% of the shift period outside the tile
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the patched RTL is synthesized without scan, and the B0 layout that B1 starts from has the scan flip-flops and chains, with the used spare flip-flops spliced into them"

# B0 hold uncertainty of the SoC's revised rules; the data transition of 100 ps stands in the B0 constraints
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

# a metal-only change: every cell of B0 stays in its place, and only spares take new connections.
# the used spare flip-flops become clock sinks of existing leaves
[frozen]
start = "build/flow/topaz_tile_b0/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "B1 is a metal-only change of the routed B0 tile: base layers, ports, pins, pin order, outline and clock tree stay as they are"
