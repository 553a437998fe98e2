source [file join [file dirname [info script]] clock_util.tcl]
source [file join [file dirname [info script]] legal_cells.tcl]
set block [ord::get_db_block]

# clock wires estimated on M6, where the trunk runs along the spine
# the width tables of M6 and M7 hold no double width, so the trunk takes the next one they list
set_wire_rc -clock -layer M6
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}

# latest register of the tile behind its clock pin, as its slow view gives it
proc clock_tree_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set at [string first "timing_type : max_clock_tree_path;" $text]
  if {$at < 0 || ![regexp {values\("([0-9.]+)[,"]} [string range $text $at end] -> value]} {
    error "cluster clock: no max_clock_tree_path in $lib"
  }
  return $value
}

# the tile registers' mean arrival ahead of their latest one, from the routed tile's clock report
proc clock_tree_lead {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^clk\s+slow\s+registers\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $text -> earliest latest mean]} {
    error "cluster clock: no slow register arrivals of clk in $report"
  }
  return [expr {$mean - $latest}]
}

# buffers in a line from a net to a point, at most step apart, the last one at the point
proc repeat_to {net cell name from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double($step))))}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / $count}]
    set spot [legal_spot [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]]
    set last [clock_buffer $cell ${name}_$index $spot $net]
    set net [output_net $last]
    lappend ::trunk_cells $last
    lappend ::trunk_nets $net
  }
  return $last
}

set clock_net [[$block findBTerm clk] getNet]
set loads [clock_loads $clock_net]
if {[llength [dict get $loads other]] || [llength [dict get $loads gates]]} {
  error "cluster clock: clk drives cells other than tiles and registers"
}
set tiles [dict get $loads macros]
set registers [dict get $loads registers]
set insertion [clock_tree_insertion $::env(TILE_CLOCK_VIEW)]
set lead [clock_tree_lead $::env(TILE_CLOCK_REPORT)]

# tile clock pins in columns, west to east
set columns {}
foreach pin $tiles {
  set box [$pin getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
}
set column_x [lsort -integer [dict keys $columns]]
set hub_x [lindex $column_x [expr {[llength $column_x] / 2}]]

# the tile rows lie symmetric about the spine
set spine_y [lindex [centroid $tiles] 1]

# trunk: root at the pin, north along the west edge to the spine, east along the spine to the hub
set ::trunk_cells {}
set ::trunk_nets [list $clock_net]
set step [dbu $::env(CLOCK_REPEATER_STEP)]
set cell $::env(CLOCK_TRUNK_CELL)
set pin_box [[$block findBTerm clk] getBBox]
set pin_spot [legal_spot [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]]]
set root [clock_buffer $cell clock_root $pin_spot $clock_net]
lappend ::trunk_cells $root
lappend ::trunk_nets [output_net $root]
set corner [legal_spot [list [lindex $pin_spot 0] $spine_y]]
set west [repeat_to [output_net $root] $cell clock_west $pin_spot $corner $step]
set hub [repeat_to [output_net $west] $cell clock_spine $corner [list $hub_x $spine_y] $step]

# from the hub a line to each column, where a tap drives the column's tiles and a register tap
# each outer line has a driver of its own, a little way out from the hub, so that the hub carries
# little of the lines' wire and the line beyond the driver stays within one step
set line_step [dbu $::env(CLOCK_LINE_STEP)]
set line_offset [dbu $::env(CLOCK_LINE_OFFSET)]
set regions [dict create]
foreach pin $registers {
  lassign [center_of [$pin getInst]] x y
  set nearest [lindex [lsort -integer -index 1 [lmap column $column_x { list $column [expr {abs($column - $x)}] }]] 0 0]
  dict lappend regions $nearest $pin
}
set tree_nets {}
set ::clock_branches {}
set index 0
foreach x $column_x {
  if {$x == $hub_x} {
    set tap [clock_buffer $cell clock_column$index [legal_spot [list $x $spine_y]] [output_net $hub]]
    lappend ::trunk_cells $tap
    lappend ::trunk_nets [output_net $tap]
  } else {
    set start [expr {$hub_x + ($x > $hub_x ? $line_offset : -$line_offset)}]
    set driver [clock_buffer $cell clock_line$index [legal_spot [list $start $spine_y]] [output_net $hub]]
    lappend ::trunk_cells $driver
    lappend ::trunk_nets [output_net $driver]
    set tap [repeat_to [output_net $driver] $cell clock_column$index [list $start $spine_y] [list $x $spine_y] $line_step]
  }
  move_pins [dict get $columns $x] [output_net $tap]
  lappend ::clock_branches [dict create name column$index input [$tap findITerm A] net [output_net $tap] \
    sinks [dict get $columns $x] offset $insertion aim 0]

  if {[dict exists $regions $x]} {
    set members [dict get $regions $x]
    set register_tap [clock_buffer $::env(CLOCK_TAP_CELL) clock_registers$index [legal_spot [centroid $members]] [output_net $tap]]
    lappend ::trunk_cells $register_tap
    move_pins $members [output_net $register_tap]
    lappend tree_nets [[output_net $register_tap] getName]
    # the top's registers aim at the mean arrival of the tile registers, not at their latest
    lappend ::clock_branches [dict create name registers$index input [$register_tap findITerm A] \
      net [output_net $register_tap] offset 0 aim $lead]
  }
  incr index
}

foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
}
source [file join [file dirname [info script]] trunk_parasitics.tcl]

# the tree builder works below the register taps, and on hclk from its port
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
# a register tap that drove every leaf of its branch left long leaf wires near the slew limit once
# routed, so the tree below it keeps its cells closer together
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -max_skew 40 \
  -distance_between_buffers $::env(CLOCK_TREE_DISTANCE)]
puts [format "cluster clock: trunk of %d buffers to %d columns of tiles, %d registers, tile insertion %.1f ps, registers aimed %.1f ps earlier" \
  [llength $::trunk_cells] [llength $column_x] [llength $registers] $insertion [expr {-$lead}]]
