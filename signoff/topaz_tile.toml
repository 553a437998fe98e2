include = "signoff/topaz_tile.limits.toml"
design = "designs/topaz_tile.json"

[files]
synth = "build/synth/topaz_tile/synth.v"
def = "build/flow/topaz_tile/final.def"
gds = "build/flow/topaz_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/topaz_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_tile.shift.sdc"]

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
reason = "scan flip-flops are swapped in and the chains stitched in the layout database"
