set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set middle [expr {($::core_left + $::core_right) / 2.0}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc width_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a macro origin on this grid puts its M4 pins on track and its edges on the rows
set ::grid_x 0.432
set ::grid_y 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc put {inst x y orientation} {
  set width [width_of $inst]
  set x [snap $x $::grid_x]
  set y [snap $y $::grid_y]
  if {$x < $::core_left} {
    set x [expr {$x + $::grid_x}]
  }
  if {$x + $width > $::core_right} {
    set x [expr {$x - $::grid_x}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set line_buffers [macros_of fakeram_256x128]
set program [macros_of fakeram_256x64]
set scratchpads [macros_of fakeram7_256x32]
if {[llength $line_buffers] != 4 || [llength $program] != 1 || [llength $scratchpads] < 1} {
  error "tile macros: expected 4 line buffers, 1 program SRAM and N_PE scratchpads, found\
    [llength $line_buffers], [llength $program] and [llength $scratchpads]"
}

# line buffers in a mirrored pair on each side, pins facing the channel inside the pair
set channel 8.0
set bottom [expr {$core_bottom + 1.0}]
set line_width [width_of [lindex $line_buffers 0]]
set pair_step [expr {round(($line_width + $channel) / $::grid_x) * $::grid_x}]
lassign $line_buffers line0 line1 line2 line3
put $line0 $::core_left $bottom MY
put $line1 [expr {[lindex [$line0 getLocation] 0] / double($dbu) + $pair_step}] $bottom R0
put $line3 [expr {$::core_right - $line_width}] $bottom R0
put $line2 [expr {[lindex [$line3 getLocation] 0] / double($dbu) - $pair_step}] $bottom MY

# program SRAM at the middle of the south edge
set program [lindex $program 0]
put $program [expr {$middle - [width_of $program] / 2.0}] $bottom R0

# scratchpads along the south edge, each beside its element with pins facing it
# element 0 lies west of the middle and the last element east of it
set inner_left [expr {$::core_left + 2 * $line_width + $channel + 2.0}]
set inner_right [expr {$::core_right - 2 * $line_width - $channel - 2.0}]
set count [llength $scratchpads]
set index 0
foreach scratchpad $scratchpads {
  set width [width_of $scratchpad]
  if {$count == 1} {
    put $scratchpad [expr {$inner_left}] $bottom MY
  } elseif {$index < $count / 2.0} {
    put $scratchpad [expr {$inner_left + $index * ($width + 12.0)}] $bottom MY
  } else {
    set from_right [expr {$count - 1 - $index}]
    put $scratchpad [expr {$inner_right - $width - $from_right * ($width + 12.0)}] $bottom R0
  }
  incr index
}
