source [file join [file dirname [info script]] clock_util.tcl]
source [file join [file dirname [info script]] legal_cells.tcl]

# hold against the extracted wires, since the tree's routed wires move the clock by some
# picoseconds from the estimates that the earlier repairs used
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

# a buffer at every port, since the repairs can take away the one that the flow put there
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![$master isBlock]} {
      set bare 1
    }
  }
  if {$bare && [$bterm getIoType] in {INPUT OUTPUT}} {
    set name [unique_name inst port_buffer_[plain_name [$bterm getName]]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name $name -net_name $name
    puts "route done: buffer $name put at port [$bterm getName]"
  }
}

# the scan enable tree, which the repairs pass by as a constant, against its slew limit
source $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -verbose

foreach sdc [list $::env(LEVEL_SHIFT_SDC) $::env(LEVEL_SDC)] {
  source $sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# new cells and the nets that they split routed again
global_route -start_incremental
global_route -end_incremental
detailed_route {*}$::all_args
file delete $spef
