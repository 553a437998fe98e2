include = "signoff/topaz_tile.limits.toml"
design = "designs/topaz_tile.json"

# revision B0: the ECO of the routed A0 tile, proved equal to the A0 netlist
[files]
synth = "build/flow/topaz_tile/final.v"
def = "build/flow/topaz_tile_b0/final.def"
gds = "build/flow/topaz_tile_b0/final.gds"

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
stage = "synthesis"
reason = "the A0 netlist that B0 is proved against already has the scan flip-flops and chains that its layout database added"

# B0 hold uncertainty of the SoC's revised rules; the data transition of 100 ps stands in the B0 constraints
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

# the ECO may add, resize and swap data-path cells only. a resized cell may move, so placement is
# left to the own check of ECO changes, which holds moves to 3% and macros and taps in place
[frozen]
start = "build/flow/topaz_tile/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 tile: clock tree, logic, pins and outline stay as they are"
