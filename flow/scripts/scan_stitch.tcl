set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "scan stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock domain of a register: the port reached by walking up the clock net
# through buffers, inverters and clock gates
proc clock_port_of {inst} {
  set net [net_of [$inst findITerm CLK]]
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set clock_input "NULL"
    foreach pin {CLK A} {
      set clock_input [$source findITerm $pin]
      if {$clock_input ne "NULL"} break
    }
    if {$clock_input eq "NULL"} break
    set net [net_of $clock_input]
  }
  error "scan stitch: no clock port found for [$inst getName]"
}

# chain numbers of each clock port, from items such as clk:24-29
proc chain_plan {text} {
  set plan {}
  foreach item $text {
    if {![regexp {^([^:]+):([0-9]+)-([0-9]+)$} $item -> domain first last]} {
      error "scan stitch: cannot read chain plan item '$item'"
    }
    for {set chain $first} {$chain <= $last} {incr chain} {
      dict lappend plan $domain $chain
    }
  }
  return $plan
}

# a U-shaped walk, down the west half in bands and up the east half, so that
# both ends of a chain lie near the pin edge
proc walk_order {entries band} {
  set by_x [lsort -integer -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] down {1 0} {
    set banded {}
    foreach entry $part {
      set row [expr {int(floor([lindex $entry 2] / $band))}]
      lappend banded [linsert $entry end $row]
    }
    if {$down} {
      set rows [lsort -integer -decreasing -unique [lmap entry $banded { lindex $entry end }]]
    } else {
      set rows [lsort -integer -increasing -unique [lmap entry $banded { lindex $entry end }]]
    }
    set eastward 1
    foreach row $rows {
      set members [lsearch -all -inline -integer -index end $banded $row]
      if {$eastward} {
        set members [lsort -integer -increasing -index 1 $members]
      } else {
        set members [lsort -integer -decreasing -index 1 $members]
      }
      foreach entry $members {
        lappend order [lindex $entry 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

proc excluded_from_end {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# remove cells left driving nothing, such as the tie cell that held a scan output low
proc sweep_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set upstream "NULL"
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    if {$outputs != 1} return
    odb::dbInst_destroy $inst
    set net $upstream
  }
}

proc new_cell {master_name name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan stitch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc unique_net {name} {
  set block [ord::get_db_block]
  set candidate $name
  set count 0
  while {[$block findNet $candidate] ne "NULL"} {
    set candidate ${name}_[incr count]
  }
  return [odb::dbNet_create $block $candidate]
}

# port input buffered onto a new net, loads of the port left as they are
proc buffered_input {port_name location} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set index [regsub -all {[^0-9]} $port_name ""]
  set buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$index $location]
  [$buffer findITerm A] connect $net
  set output [unique_net scan_in_buffered_$index]
  [$buffer findITerm Y] connect $output
  return $output
}

# port output driven from a net through a buffer, or an inverter where the chain inverts
proc drive_output {port_name net invert location} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    sweep_unloaded $old
  }
  set index [regsub -all {[^0-9]} $port_name ""]
  set cell [expr {$invert ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [new_cell $cell scan_out_driver_$index $location]
  [$driver findITerm A] connect $net
  set port_net [unique_net scan_out_$index]
  [$driver findITerm Y] connect $port_net
  $bterm connect $port_net
}

set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set end_patterns $::env(SCAN_END_EXCLUDE)
set plan [chain_plan $::env(SCAN_CHAINS)]

# scan flip-flops by clock domain
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend registers [clock_port_of $inst] $inst
}
dict for {domain members} $registers {
  if {![dict exists $plan $domain]} {
    error "scan stitch: [llength $members] flip-flops on $domain, which has no chains"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s %-8s %-12s %s" chain clock length output wire_um "first / last"]

dict for {domain chains} $plan {
  if {![dict exists $registers $domain]} {
    error "scan stitch: chains [join $chains ,] planned on $domain, which clocks no flip-flop"
  }
  set entries {}
  foreach inst [dict get $registers $domain] {
    lappend entries [list $inst {*}[location_of $inst]]
  }

  # balanced groups cut along x, one chain each
  set entries [lsort -integer -index 1 $entries]
  set count [llength $chains]
  set total [llength $entries]
  set start 0
  for {set position 0} {$position < $count} {incr position} {
    set chain [lindex $chains $position]
    set size [expr {($total * ($position + 1)) / $count - ($total * $position) / $count}]
    set group [lrange $entries $start [expr {$start + $size - 1}]]
    incr start $size
    set order [walk_order $group $band]

    # the last flip-flop drives the port, so it must not be a synchronizer stage
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [excluded_from_end [lindex $order $last] $end_patterns]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan stitch: chain $chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # scan input, flip-flop to flip-flop, scan output
    set first [lindex $order 0]
    set previous [buffered_input scan_in\[$chain\] [location_of $first]]
    set wire 0
    set here [location_of $first]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [unique_net [$inst getName]_scan_out]
        $output connect $previous
      }
      set there [location_of $inst]
      incr wire [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
      set here $there
    }

    # each QN inverts, so an odd chain ends on an inverter and every chain passes its input unchanged
    set length [llength $order]
    set invert [expr {$length % 2}]
    drive_output scan_out\[$chain\] $previous $invert [location_of [lindex $order end]]
    puts $report [format "%-6d %-6s %7d %-8s %-12.1f %s / %s" $chain $domain $length \
      [expr {$invert ? "inverter" : "buffer"}] [expr {$wire / double($dbu)}] [$first getName] [[lindex $order end] getName]]
  }
}

# chains that pass through hardened blocks: block b chain c is chain N*b + c
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
  lassign [split $::env(SCAN_BLOCK_CHAINS) :] block_master per_block
  set blocks [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $block_master]
  foreach inst [lmap entry $blocks { lindex $entry 0 }] {
    if {![regexp {([0-9]+)$} [$inst getName] -> number]} {
      error "scan stitch: block [$inst getName] has no index in its name"
    }
    for {set local 0} {$local < $per_block} {incr local} {
      set chain [expr {$per_block * $number + $local}]

      # the scan input must reach the block pin, through buffers at most
      set net [net_of [$inst findITerm scan_in\[$local\]]]
      for {set depth 0} {$depth < 16 && ![llength [$net getBTerms]]} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set net [net_of [[$driver getInst] findITerm A]]
      }
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      if {"scan_in\[$chain\]" ni $ports} {
        error "scan stitch: [$inst getName]/scan_in\[$local\] does not come from scan_in\[$chain\] ($ports)"
      }

      set output [[$inst findITerm scan_out\[$local\]] getNet]
      if {$output eq "NULL"} {
        set output [unique_net [$inst getName]_scan_out_$local]
        [$inst findITerm scan_out\[$local\]] connect $output
      }
      drive_output scan_out\[$chain\] $output 0 [port_location [$block findBTerm scan_out\[$chain\]]]
      puts $report [format "%-6d %-6s %7s %-8s %-12s %s" $chain block - buffer - "[$inst getName] chain $local"]
    }
  }
}
close $report
global_connect

# every scan output now driven, and no flip-flop shifts its own output back in
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: [$bterm getName] is not driven by a chain"
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan stitch: [$inst getName] is left out of every chain"
  }
}
puts "scan stitch: chains written to $::env(REPORTS_DIR)/scan_chains.rpt"
