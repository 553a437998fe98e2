source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set hooks [file dirname [info script]]
source [file join $hooks clock_util.tcl]

set out $::env(REPORT_DIR)
set design $::env(DESIGN_NAME)
set report $out/$design.rpt
set channel [open $report w]

proc note {channel text} {
  puts $channel $text
  flush $channel
}

# extracted parasitics, one reading for each corner, ahead of the constraints, whose
# port delays count from the mean clock arrival as these wires give it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/$design.spef
}
set ::clock_tree_built 1

# slack by mode and corner
note $channel [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach mode {func shift} sdc [list $::env(LEVEL_SDC) $::env(LEVEL_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    note $channel [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $mode $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# slew, capacitance and fanout limits with the functional constraints, as the timer lists them
foreach kind {max_slew max_capacitance max_fanout} {
  set file $out/${design}_$kind.rpt
  report_check_types -$kind -violators -no_line_splits -digits 4 > $file
  set channel_in [open $file]
  set violators [regexp -all {\(VIOLATED\)} [read $channel_in]]
  close $channel_in
  note $channel [format "%-16s %d pins over the limit (%s)" $kind $violators [file tail $file]]
}

# cells, hold buffers, thresholds and utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}
note $channel ""
note $channel [format "standard cells %d, area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
note $channel [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
note $channel [format "hold buffers %d, %.1f um2, %.2f%% of the cell area" $holds $hold_area [expr {100.0 * $hold_area / $cell_area}]]
note $channel [format "SLVT cells %d, %.1f%% of the cells" $slvt [expr {100.0 * $slvt / $cells}]]

# router violations of the last detailed routing
set markers 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_file]} {
  error "level report: no router report $drc_file"
}
set drc [open $drc_file]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" [string trim $line]]} {
    incr markers
  }
}
close $drc
note $channel "router violations $markers ($drc_file)"

# run time of each stage from its log
note $channel "\nstage run times"
set total 0
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/*.log]] {
  set text [read [set file [open $log]]]
  close $file
  if {[regexp {Elapsed time: ([0-9:.]+)\[h:\]min:sec} $text -> elapsed]} {
    set seconds 0.0
    foreach part [split $elapsed :] {
      set seconds [expr {$seconds * 60 + [scan $part %f]}]
    }
    set total [expr {$total + $seconds}]
    note $channel [format "  %-28s %8.1f s" [file rootname [file tail $log]] $seconds]
  }
}
note $channel [format "  %-28s %8.1f s" total $total]
close $channel

# clock tree and worst paths
set ::env(REPORTS_DIR) $out
source [file join $hooks clock_report.tcl]
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
      >> $out/${design}_paths_${corner}_$delay.rpt
  }
}
puts "level report: $report"
