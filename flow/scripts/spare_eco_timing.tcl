source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set hooks [file dirname [info script]]
source [file join $hooks clock_util.tcl]

set out $::env(TIMING_DIR)
file mkdir $out

# extracted parasitics, one reading for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/timing.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/timing.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set channel [open $out/timing.rpt w]
puts $channel "database $::env(TIMING_DB)"
puts $channel "constraints $::env(LEVEL_SDC)"

# worst slack of the level
foreach corner $::env(CORNERS) {
  puts $channel [format "worst %-5s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# slack at each endpoint that the change reaches
foreach pin $::env(TIMING_PINS) {
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths -to [get_pins $pin] -scenes $corner -path_delay $delay]
      lappend slacks [expr {[llength $ends] ? [format %8.1f [get_property $ends slack]] : "    none"}]
    }
    puts $channel [format "endpoint %-40s %-5s setup %s ps  hold %s ps" $pin $corner {*}$slacks]
  }
  report_checks -to [get_pins $pin] -scenes [lindex $::env(CORNERS) 0] -path_delay max -digits 1 >> $out/paths.rpt
  report_checks -to [get_pins $pin] -scenes [lindex $::env(CORNERS) end] -path_delay min -digits 1 >> $out/paths.rpt
}

# the leaf clock net of the first endpoint: sinks, worst transition and arrival spread at each corner
set leaf [get_nets -of_objects [get_pins $::env(TIMING_CLOCK_PIN)]]
set sinks [get_pins -of_objects $leaf -filter "direction == input"]
set worst_slew 0.0
foreach sink $sinks {
  set worst_slew [expr {max($worst_slew, [get_property $sink slew_max])}]
}
puts $channel [format "leaf %s: %d sinks, worst transition %.1f ps" [get_full_name $leaf] [llength $sinks] $worst_slew]
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach sink $sinks {
    set arrival [rise_arrival $sink $corner]
    if {[llength $arrival]} {
      lappend arrivals [lindex $arrival 1]
    }
  }
  puts $channel [format "leaf %-5s late arrival %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $channel

# arrival spread over every register, as the level report gives it
set ::env(REPORTS_DIR) $out
source [file join $hooks clock_report.tcl]
puts "spare eco timing: $out/timing.rpt"
