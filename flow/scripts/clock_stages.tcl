# stage by stage from the clock port to each block clock pin and to one register of each branch
# that a trunk tap drives, at the slow corner
proc stage_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return {}
}

proc stage_path {sink} {
  set path [list $sink]
  set current $sink
  while {[set driver [stage_driver $current]] ne ""} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set path [linsert $path 0 $input]
    set current $input
  }
  return $path
}

proc stage_pin_figures {iterm scene} {
  set pin [sta_pin $iterm]
  set arrival [rise_arrival $pin $scene]
  set slew [get_property $pin slew_max_rise]
  return [list [lindex $arrival 1] $slew]
}

set stage_scene [lindex [sta::scenes] 0]
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set stage_scene slow
  }
}
set stage_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend stage_sinks $iterm
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clock_registers* [$inst getName]]} continue
  set sinks [tree_sinks [output_net $inst]]
  if {[llength $sinks]} {
    lappend stage_sinks [lindex $sinks 0]
  }
}

set stage_channel [open $::env(REPORTS_DIR)/clock_stages.rpt w]
puts $stage_channel "stages at the $stage_scene corner: arrival and slew at each input, distance from the stage before"
foreach sink $stage_sinks {
  puts $stage_channel "\n[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  puts $stage_channel [format "  %-34s %-22s %8s %8s %8s %8s %8s" stage cell x_um y_um step_um arrival slew]
  set previous {}
  set before ""
  foreach iterm [stage_path $sink] {
    set inst [$iterm getInst]
    lassign [center_of $inst] x y
    set step [expr {[llength $previous] ? abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) : 0}]
    lassign [stage_pin_figures $iterm $stage_scene] arrival slew
    puts $stage_channel [format "  %-34s %-22s %8.1f %8.1f %8.1f %8.1f %8.1f" [$inst getName] \
      [[$inst getMaster] getName] [microns $x] [microns $y] [microns $step] $arrival $slew]
    set previous [list $x $y]
  }
}
close $stage_channel
