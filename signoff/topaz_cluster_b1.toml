include = ["signoff/topaz_cluster.limits.toml", "signoff/topaz_cluster.power.toml"]
design = "designs/topaz_cluster_b1.json"

# revision B1: the metal-only change of the routed B0 top with spare cells, proved equal to the patched RTL
[files]
synth = "build/eco-b1/synth/topaz_cluster/synth.v"
def = "build/flow/topaz_cluster_b1/final.def"
gds = "build/flow/topaz_cluster_b1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/topaz_cluster_b0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topaz_cluster_b0.shift.sdc"]

# scan ports in functional mode, timed like the stream
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

# in scan shift every port keeps at least the stream's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[macro]]
name = "topaz_tile"
lef = "build/flow/topaz_tile_b1/abstract/topaz_tile.lef"
gds = "build/flow/topaz_tile_b1/final.gds"
lib = { slow = "build/flow/topaz_tile_b1/abstract/topaz_tile_slow.lib", typical = "build/flow/topaz_tile_b1/abstract/topaz_tile_typical.lib", fast = "build/flow/topaz_tile_b1/abstract/topaz_tile_fast.lib" }
report = "build/signoff/topaz_tile_b1/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "asynchronous reset pins, each of which enters only its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cross_hclk.req*", "u_cross_clk.ack*", "u_status.irq_level*", "u_clk_reset.rst_n*", "u_hclk_reset.rst_n*"]
reason = "request and acknowledge of the register crossing, the interrupt level, and the reset state of each domain as seen by the other"

[[crossing]]
scheme = "qualified"
from = ["u_cross_hclk.held_*"]
reason = "address and data stay still on the hclk side while the request is high, and the clk side loads them only after it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_loader.answer_*"]
reason = "the answer of the clk side stays still until the next request, and the hclk side loads it only after it sees the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the patched RTL is synthesized without scan, and the B0 layout that B1 starts from has the scan flip-flops and chains, with the used spare flip-flops spliced into them"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]",
         "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]",
         "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]"]
reason = "each 12-bit output plane sits in a 16-bit lane whose upper four bits are 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "htrans[0]"]
reason = "samples use s_axis_tdata[11:0] and bits 15:12 are ignored; the slave treats SEQ like NONSEQ, since it has no burst state, so only htrans[1] tells a transfer from IDLE or BUSY"


# B0 hold uncertainty of the SoC's revised rules; the data transition of 100 ps stands in the B0 constraints
[[timing.clock]]
name = ["clk", "hclk"]
uncertainty_ns = [0.010, 0.030]

# a metal-only change: every cell of B0 stays in its place, and only spares take new connections.
# the used spare flip-flops become clock sinks of existing leaves
[frozen]
start = "build/flow/topaz_cluster_b0/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g01_dff0", "spare_g02_dff0", "spare_g07_dff0"]
reason = "B1 is a metal-only change of the routed B0 top: base layers, ports, pins, pin order, outline and clock tree stay as they are; the three spare flip-flops that become the INPUT_SOF event, IRQ_STATUS bit 24 and IRQ_MASK bit 24 registers join existing clk leaves as new clock sinks, with no clock cell added or moved"

# faults of the two B1 functions, each caught by its own run
[[fault]]
patch = "eco/b1/faults/waiting_from_stopped.patch"
fails = "bench:run/test=waiting"

[[fault]]
patch = "eco/b1/faults/input_sof_at_slice_output.patch"
fails = "bench:run/test=input_sof"
