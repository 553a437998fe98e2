proc branch_arrival {branch scene} {
  return [expr {[mean_arrival [dict get $branch sinks] $scene] + [dict get $branch offset]}]
}

proc pad_branch {branch count cell} {
  set iterm [dict get $branch input]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  set location [center_of $inst]
  set spot [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
  for {set index 0} {$index < $count} {incr index} {
    set name [unique_name inst clock_pad_[dict get $branch name]]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] -location $spot -buffer_name $name -net_name $name
  }
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

# The tree builder balances no two trees that -clk_nets names, so each early branch gets
# buffers in front of its input (a branch names its input, sinks, the latency behind a
# macro pin as offset, and as aim a wanted lead, negative for early). The latest branch
# sets the target once, and the rest are padded up to it from below, with coarse buffers
# while a whole one fits and faster ones after; each cell comes with a first guess of its
# delay, on the high side.
proc balance_branches {branches scene cells tolerance report} {
  set target ""
  foreach {cell step} $cells {
    for {set round 0} {$round < 4} {incr round} {
      estimate_parasitics -placement
      set arrivals [lmap branch $branches { branch_arrival $branch $scene }]
      if {$target eq ""} {
        foreach branch $branches arrival $arrivals {
          if {[dict get $branch aim] == 0 && ($target eq "" || $arrival > $target)} {
            set target $arrival
          }
        }
      }

      # delay of one buffer, as the last round gave it
      if {[info exists padded] && [dict size $padded]} {
        set gains {}
        foreach branch $branches arrival $arrivals {
          if {[dict exists $padded [dict get $branch name]]} {
            lassign [dict get $padded [dict get $branch name]] before count
            lappend gains [expr {($arrival - $before) / $count}]
          }
        }
        set step [expr {max([tcl::mathfunc::max {*}$gains], 2.0)}]
      }
      set padded {}

      foreach branch $branches arrival $arrivals {
        set short [expr {$target + [dict get $branch aim] - $arrival}]
        puts $report [format "%-22s round %d  %-34s %7.1f ps  short %6.1f ps" $cell $round [dict get $branch name] $arrival $short]
        if {$short <= $tolerance} continue
        set count [expr {int(($short + $tolerance) / $step)}]
        if {$count > 0} {
          pad_branch $branch $count $cell
          dict set padded [dict get $branch name] [list $arrival $count]
        }
      }
      puts $report [format "%-22s round %d  target %.1f ps, buffer %.1f ps, %d branches padded" $cell $round $target \
        $step [dict size $padded]]
      if {![dict size $padded]} break
    }
  }
}
