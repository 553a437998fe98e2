source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)

# a routed tile is timed with its clock tree and extracted wires, a placed one with ideal clocks
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(ABSTRACT_DIR)/${design}_$corner.spef
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(ABSTRACT_SDC)
  estimate_parasitics -placement
}

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
if {$corner ne "slow"} {
  file delete $spef
  exit
}
if {$routed} {
  file rename -force $spef $::env(ABSTRACT_DIR)/$design.spef
}

# the slow session also keeps the parasitics, and writes the abstract, its pin order, netlist
# and constraints
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ABSTRACT_DIR)/$design.v
write_sdc -no_timestamp $::env(ABSTRACT_DIR)/$design.sdc
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" : $x <= [$die xMin] + 1000 ? "west" : "east"}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $edge $x $y $layer [$bterm getName] [string tolower [$bterm getIoType]]]
}
set channel [open $::env(ABSTRACT_DIR)/${design}_pins.tsv w]
puts $channel "edge\tx_um\ty_um\tlayer\tpin\tdirection"
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin edge x y layer name direction
  puts $channel [format "%s\t%.3f\t%.3f\t%s\t%s\t%s" $edge [expr {$x / 1000.0}] [expr {$y / 1000.0}] $layer $name $direction]
}
close $channel
