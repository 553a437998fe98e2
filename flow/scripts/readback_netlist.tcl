set design $::env(READBACK_DESIGN)
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}

# netlist, with every block as one cell and as many as the design places
read_verilog $::env(READBACK_NETLIST)
link_design $design
puts [format "readback: netlist %s, module %s, %d cells, %d nets, %d ports" $::env(READBACK_NETLIST) $design \
  [llength [get_cells *]] [llength [get_nets *]] [llength [get_ports *]]]
foreach block $::env(READBACK_BLOCKS) {
  lassign [split $block :] name expected
  set placed [llength [get_cells -quiet -filter "ref_name == $name" *]]
  puts "readback: $placed instances of $name, $expected expected"
  if {$placed != $expected} {
    error "readback: the netlist of $design holds $placed instances of $name, not $expected"
  }
}

# ports against the pin table of the LEF abstract
set pins {}
set table [open $::env(READBACK_PINS)]
foreach line [lrange [split [string trim [read $table]] \n] 2 end] {
  lassign [split $line ,] name direction
  dict set pins $name $direction
}
close $table
set mismatches {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {![dict exists $pins $name]} {
    lappend mismatches "$name ($direction) is in the netlist only"
  } elseif {[dict get $pins $name] ne $direction} {
    lappend mismatches "$name is $direction in the netlist and [dict get $pins $name] in the LEF"
  }
  dict unset pins $name
}
dict for {name direction} $pins {
  lappend mismatches "$name ($direction) is in the LEF only"
}
foreach mismatch $mismatches {
  puts "readback: mismatch: $mismatch"
}
if {[llength $mismatches]} {
  error "readback: the netlist and the LEF of $design differ in [llength $mismatches] ports"
}
puts "readback: [llength [get_ports *]] ports agree with the LEF ($::env(READBACK_PINS))"

# parasitics, which must reach every net with a load; a driver on a net of its own has no wire
read_spef $::env(READBACK_SPEF)
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
  -> unannotated unannotated_pins partial partial_pins]} {
  puts $text
  error "readback: no parasitic annotation summary"
}
set floating 0
set missing {}
foreach name [concat $unannotated_pins $partial_pins] {
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing [get_full_name $net]
  } else {
    incr floating
  }
}
puts "readback: SPEF $::env(READBACK_SPEF), $unannotated drivers unannotated and $partial partially, $floating of them on nets without a load"
if {[llength $missing]} {
  puts "readback: nets with loads and no parasitics: [lrange $missing 0 19]"
  error "readback: the SPEF misses [llength $missing] nets of $design"
}

# the handed-over constraints on the routed netlist
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
puts "readback: SDC $::env(READBACK_SDC), clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts [format "readback: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
source [file join [file dirname [info script]] port_slack.tcl]
report_port_slack
