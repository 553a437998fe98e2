# power of the top's clock network at the typical corner, with each tile as its typical model
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design topaz_cluster
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# buffers and inverters whose output is part of a clock network, by clock
set counts [dict create]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![regexp {^(BUF|INV)} $ref]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    dict incr counts [get_name [lindex $clocks 0]]
    dict incr counts "[get_name [lindex $clocks 0]] [regsub {_ASAP7_75t_.*} $ref {}]"
  }
}

set channel [open $::env(POWER_REPORT) w]
puts $channel "clock buffers of the top, by clock and cell"
foreach key [lsort [dict keys $counts]] {
  puts $channel [format "  %-24s %6d" $key [dict get $counts $key]]
}
close $channel
report_power -digits 6 >> $::env(POWER_REPORT)
