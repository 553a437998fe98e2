proc clock_block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {$value / double([[clock_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[clock_block] getDbUnitsPerMicron])}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc plain_name {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

proc unique_name {kind base} {
  set block [clock_block]
  set candidate $base
  set count 0
  while {[expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}] ne "NULL"} {
    set candidate ${base}_[incr count]
  }
  return $candidate
}

proc clock_buffer {cell name location input} {
  set block [clock_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master [unique_name inst $name]]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block [unique_name net ${name}_net]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# sinks of a clock net sorted into clock gates, macros and registers
proc clock_loads {net} {
  set loads [dict create gates {} macros {} registers {} other {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      dict lappend loads gates $iterm
    } elseif {[$master isBlock]} {
      dict lappend loads macros $iterm
    } elseif {[$master isSequential]} {
      dict lappend loads registers $iterm
    } else {
      dict lappend loads other $iterm
    }
  }
  return $loads
}

# a location kept inside the core, on a row
proc legal_spot {location} {
  set core [[clock_block] getCoreArea]
  set margin [dbu 2.0]
  set x [expr {min(max([lindex $location 0], [$core xMin] + $margin), [$core xMax] - 2 * $margin)}]
  set y [expr {min(max([lindex $location 1], [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# clock pins of registers and macros reached from a net through the tree's buffers and gates
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# rising-edge arrival at a clock pin, early and late, at one corner
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# mean arrival, midway between early and late, over up to limit sinks
proc mean_arrival {iterms scene {limit 48}} {
  set step [expr {max(1, [llength $iterms] / $limit)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $iterms]} {incr index $step} {
    set arrival [rise_arrival [sta_pin [lindex $iterms $index]] $scene]
    if {![llength $arrival]} continue
    set total [expr {$total + ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "clock: no arrival at the sinks of a branch"
  }
  return [expr {$total / $count}]
}
