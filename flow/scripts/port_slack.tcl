# worst setup and hold slack over the ports of each group (a bus or a single port) in ps, from the
# paths through them, with the ports that are constant or lie on no timed path counted apart
proc report_port_slack {} {
  set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
  array set count {}
  array set worst {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in $clock_ports} continue
    regsub {\[\d+\]$} $name {} group
    incr count($group,ports)
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      incr count($group,constant)
      continue
    }
    set timed 0
    foreach side {max min} {
      foreach end [find_timing_paths -through $port -path_delay $side] {
        set slack [get_property $end slack]
        set timed 1
        if {![info exists worst($group,$side)] || $slack < $worst($group,$side)} {
          set worst($group,$side) $slack
        }
      }
    }
    if {!$timed} {
      incr count($group,untimed)
    }
  }
  puts [format "readback: %-16s %5s %10s %10s  %s" "port group" ports setup_wns hold_wns notes]
  set timed 0
  foreach key [lsort [array names count *,ports]] {
    set group [lindex [split $key ,] 0]
    set row {}
    foreach side {max min} {
      if {[info exists worst($group,$side)]} {
        lappend row [format %.1f $worst($group,$side)]
        incr timed
      } else {
        lappend row -
      }
    }
    set notes {}
    foreach {kind text} {constant constant untimed "on no timed path"} {
      if {[info exists count($group,$kind)]} {
        lappend notes "$count($group,$kind) $text"
      }
    }
    puts [format "readback: %-16s %5d %10s %10s  %s" $group $count($group,ports) {*}$row [join $notes {, }]]
  }
  return $timed
}

# worst setup and hold slack of each port in ps at one scene or all, or "constant" or "untimed" in their place
proc port_slacks {{scene ""}} {
  set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
  set scenes {}
  if {$scene ne ""} {
    set scenes [list -scenes $scene]
  }
  set slacks {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in $clock_ports} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      dict set slacks $name {constant constant}
      continue
    }
    set row {}
    foreach side {max min} {
      set worst untimed
      foreach end [find_timing_paths -through $port -path_delay $side {*}$scenes] {
        set slack [get_property $end slack]
        if {$worst eq "untimed" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row $worst
    }
    dict set slacks $name $row
  }
  return $slacks
}
