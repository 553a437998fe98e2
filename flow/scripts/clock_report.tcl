source [file join [file dirname [info script]] clock_util.tcl]
set report_file $::env(REPORTS_DIR)/clock_tree.rpt
set channel [open $report_file w]

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean [expr {$high - $low}]]
}

puts $channel [format "%-6s %-7s %-10s %6s %8s %8s %8s %8s" clock corner sinks count earliest latest mean spread]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set groups [dict create registers {} macros {} gates {}]
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      set cell [get_cells -of_objects $pin]
      set arrival [rise_arrival $pin $corner]
      if {![llength $arrival]} continue
      lassign $arrival early late
      if {[string match ICG* [get_property $cell ref_name]]} {
        dict lappend groups gates $late
      } elseif {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
        dict lappend groups macros $late
      } else {
        dict lappend groups registers [expr {($early + $late) / 2.0}]
      }
    }
    dict for {kind values} $groups {
      if {![llength $values]} continue
      lassign [spread $values] low high mean range
      puts $channel [format "%-6s %-7s %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
        $clock_name $corner $kind [llength $values] $low $high $mean $range]
    }
  }
}
puts $channel "\nregisters: midway between early and late arrival; gates and macros: late arrival"
close $channel

foreach scene [sta::scenes] {
  report_clock_skew -scenes [$scene name] -digits 1 >> $report_file
  report_clock_latency -scenes [$scene name] -digits 1 >> $report_file
}
puts "clock report: $report_file"
source [file join [file dirname [info script]] clock_stages.tcl]
