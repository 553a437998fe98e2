# the flow sources its hooks inside a proc, so the names that the procs below read are made global
global block dbu mix masters group_width rows rows_at row_height

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# mix of one group in two rows, the gates in the lower one, left to right
set mix {
  inv INVx1_ASAP7_75t_R 2 0
  buf BUFx2_ASAP7_75t_R 1 0
  nand NAND2x1_ASAP7_75t_R 2 0
  nor NOR2x1_ASAP7_75t_R 2 0
  ao AO21x1_ASAP7_75t_R 1 0
  oa OA21x2_ASAP7_75t_R 1 0
  xor XOR2x1_ASAP7_75t_R 1 0
  mux AO22x1_ASAP7_75t_R 1 1
  dff DFFHQNx1_ASAP7_75t_R 2 1
  tie TIELOx1_ASAP7_75t_R 1 1
}
set line_widths {0 0}
foreach {kind cell count line} $mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cells: no cell $cell"
  }
  dict set masters $kind $master
  lset line_widths $line [expr {[lindex $line_widths $line] + $count * [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$line_widths]

# group spots in microns
set spots {}
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
if {![info exists ::env(SPARE_GROUPS)]} {
  # along the spine, on the side of each tile, and at the register block at the west end
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [list [$inst getName] $inst]
    }
  }
  if {![llength $tiles]} {
    error "spare cells: no tiles and no SPARE_GROUPS"
  }
  set spine_low -1e9
  set spine_high 1e9
  set middle [expr {($bottom + $top) / 2.0}]
  foreach entry $tiles {
    set box [[lindex $entry 1] getBBox]
    if {[$box yMax] / double($dbu) < $middle} {
      set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
    }
  }
  set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
  foreach entry [lsort -dictionary -index 0 $tiles] {
    set box [[lindex $entry 1] getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set width [expr {[$box dx] / double($dbu)}]
    if {[$box yMax] / double($dbu) < $middle} {
      set y [expr {($spine_low + $spine_middle) / 2.0}]
    } else {
      set y [expr {($spine_middle + $spine_high) / 2.0}]
    }
    set count $::env(SPARE_TILE_GROUPS)
    for {set index 0} {$index < $count} {incr index} {
      lappend spots [list [expr {$x0 + ($index + 0.5) * $width / $count}] $y]
    }
  }
  foreach x $::env(SPARE_WEST_X) {
    foreach y [list [expr {($spine_low + $spine_middle) / 2.0}] [expr {($spine_middle + $spine_high) / 2.0}]] {
      lappend spots [list [expr {$left + $x}] $y]
    }
  }
}

# sites taken in each row by placed cells, tiles and blockages
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set rows_at {}
set ::spare_taken {}
foreach row $rows {
  dict set ::spare_taken $row {}
  dict lappend rows_at [expr {[[$row getBBox] yMin] / $row_height}] $row
}
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach box $boxes {
  set first [expr {[$box yMin] / $row_height}]
  set last [expr {([$box yMax] - 1) / $row_height}]
  for {set level [expr {$first - 1}]} {$level <= $last + 1} {incr level} {
    if {![dict exists $rows_at $level]} continue
    foreach row [dict get $rows_at $level] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
          [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        dict lappend ::spare_taken $row $box
      }
    }
  }
}

# free spans of a row, site-aligned
proc free_spans {row} {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$row_box xMin]
  set spans [list [list [$row_box xMin] [$row_box xMax]]]
  foreach box [dict get $::spare_taken $row] {
    set next {}
    foreach span $spans {
      lassign $span from to
      if {[$box xMax] <= $from || [$box xMin] >= $to} {
        lappend next $span
        continue
      }
      if {[$box xMin] > $from} { lappend next [list $from [$box xMin]] }
      if {[$box xMax] < $to} { lappend next [list [$box xMax] $to] }
    }
    set spans $next
  }
  lmap span $spans {
    lassign $span from to
    list [expr {$origin + (($from - $origin + $site - 1) / $site) * $site}] [expr {$origin + (($to - $origin) / $site) * $site}]
  }
}

# the site-aligned start of a group nearest x, free in each of the rows
proc free_spot {pair x width} {
  set first [lindex $pair 0]
  set site [[$first getSite] getWidth]
  set origin [[$first getBBox] xMin]
  set spans [free_spans $first]
  foreach row [lrange $pair 1 end] {
    set common {}
    foreach span $spans {
      foreach other [free_spans $row] {
        set from [expr {max([lindex $span 0], [lindex $other 0])}]
        set to [expr {min([lindex $span 1], [lindex $other 1])}]
        if {$to > $from} { lappend common [list $from $to] }
      }
    }
    set spans $common
  }
  set best {}
  foreach span $spans {
    lassign $span from to
    if {$to - $from < $width} continue
    set want [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
    set at [expr {min(max($want, $from), $to - $width)}]
    if {![llength $best] || abs($at + $width / 2 - $x) < abs([lindex $best 0] + $width / 2 - $x)} {
      set best [list $at]
    }
  }
  return $best
}

# the row just above a row, over its whole length, or an empty string
proc row_above {row} {
  global rows_at row_height
  set box [$row getBBox]
  set level [expr {[$box yMax] / $row_height}]
  if {![dict exists $rows_at $level]} { return "" }
  foreach upper [dict get $rows_at $level] {
    set upper_box [$upper getBBox]
    if {[$upper_box yMin] == [$box yMax] && [$upper_box xMin] <= [$box xMin] && [$upper_box xMax] >= [$box xMax]} {
      return $upper
    }
  }
  return ""
}

# a group in the pair of rows nearest a spot, its inputs on its own tie cell; returns its centre
proc place_group {group x y} {
  global rows group_width mix masters block dbu
  set best {}
  foreach row $rows {
    set row_box [$row getBBox]
    set row_y [[$row getBBox] yMax]
    if {[llength $best] && abs($row_y - $y) >= [lindex $best 0]} continue
    set upper [row_above $row]
    if {$upper eq ""} continue
    set at [free_spot [list $row $upper] $x $group_width]
    if {![llength $at]} continue
    set cost [expr {hypot($at + $group_width / 2 - $x, $row_y - $y)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost [list $row $upper] [lindex $at 0]]
    }
  }
  if {![llength $best]} {
    error [format "spare cells: no room for a group near (%.3f, %.3f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  lassign $best cost pair at
  set prefix [format spare_g%02d $group]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set members {}
  set places [list $at $at]
  foreach {kind cell count line} $mix {
    set master [dict get $masters $kind]
    set row [lindex $pair $line]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
      $inst setOrient [$row getOrient]
      $inst setLocation [lindex $places $line] [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend members $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      dict lappend ::spare_taken $row [$inst getBBox]
      lset places $line [expr {[lindex $places $line] + [$master getWidth]}]
    }
  }

  # kept from every repair, and left out of the scan chains as plain flip-flops
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  set middle [[[lindex $pair 0] getBBox] yMax]
  puts [format "spare cells: %s at (%.3f, %.3f), %.1f um from its spot" $prefix \
    [expr {$at / double($dbu)}] [expr {$middle / double($dbu)}] [expr {$cost / double($dbu)}]]
  return [list [expr {$at + $group_width / 2}] $middle]
}

if {[info exists ::env(SPARE_GROUPS)]} {
  # in a core of macros, each group goes to the free place of the rows farthest from the groups so far
  set step [expr {2 * $dbu}]
  set samples {}
  foreach row $rows {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    foreach span [free_spans $row] {
      lassign $span from to
      for {set x $from} {$x < $to} {incr x $step} {
        lappend samples [list [expr {min($x + $step / 2, $to)}] $row_y]
      }
    }
  }
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set gaps [lmap sample $samples { expr {-hypot([lindex $sample 0] - $centre_x, [lindex $sample 1] - $centre_y)} }]
  for {set group 0} {$group < $::env(SPARE_GROUPS)} {incr group} {
    set far 0
    set index 0
    foreach gap $gaps {
      if {$gap > [lindex $gaps $far]} { set far $index }
      incr index
    }
    lassign [place_group $group {*}[lindex $samples $far]] placed_x placed_y
    set gaps [lmap sample $samples gap $gaps {
      set distance [expr {hypot([lindex $sample 0] - $placed_x, [lindex $sample 1] - $placed_y)}]
      expr {$group == 0 ? $distance : min($gap, $distance)}
    }]

    # a place that no group can reach closer than 10 um is not chosen again
    if {[lindex $gaps $far] > 10 * $dbu} {
      lset gaps $far 0
    }
  }
  puts [format "spare cells: every free place of the rows within %.1f um of a group's centre" \
    [expr {[tcl::mathfunc::max {*}$gaps] / double($dbu)}]]
} else {
  set group 0
  foreach spot $spots {
    place_group $group [expr {round([lindex $spot 0] * $dbu)}] [expr {round([lindex $spot 1] * $dbu)}]
    incr group
  }
}
puts [format "spare cells: %d groups of %.3f um" $group [expr {$group_width / double($dbu)}]]
