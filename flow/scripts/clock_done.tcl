set hooks [file dirname [info script]]
source [file join $hooks clock_util.tcl]
source [file join $hooks clock_balance.tcl]

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# branches that were built apart, evened out at the slow corner
if {[info exists ::clock_branches]} {
  set branches {}
  foreach branch $::clock_branches {
    if {![dict exists $branch sinks]} {
      dict set branch sinks [tree_sinks [dict get $branch net]]
    }
    lappend branches $branch
  }
  set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]
  balance_branches $branches slow {BUFx2_ASAP7_75t_R 30 BUFx2_ASAP7_75t_SL 16} 5.0 $report
  close $report
  detailed_placement
}

# the scan enable is held constant in both modes, so the repairs pass its tree by, while its
# slew limit still holds
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -verbose
detailed_placement

# hold in both modes and setup in the functional one, at both corners; hold only to the
# estimates here, since the routed wires move the clock, and the margin is added after routing
source $::env(LEVEL_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose

source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join $hooks clock_report.tcl]
