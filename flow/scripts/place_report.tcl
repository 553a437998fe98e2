set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement

proc note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# cells by threshold, taps and fillers left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

report_design_area > $report
note $report "standard cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%"
foreach corner $::env(CORNERS) {
  note $report "\nworst setup endpoints at corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 >> $report
}
note $report "\nover all corners"
report_worst_slack -max -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
note $report "\nworst paths"
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 >> $report
