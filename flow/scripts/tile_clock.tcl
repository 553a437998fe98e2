source [file join [file dirname [info script]] clock_util.tcl]
source [file join [file dirname [info script]] legal_cells.tcl]
set block [ord::get_db_block]

# clock wires estimated on M5, where the trunk runs
# the width tables of M5 and M6 hold no double width, so the trunk takes the next one they list
set_wire_rc -clock -layer M5
create_ndr -name clock_trunk -width {M5 0.12 M6 0.16} -spacing {M5 0.072 M6 0.072}

set clock_net [[$block findBTerm clk] getNet]
set loads [clock_loads $clock_net]
if {[llength [dict get $loads other]]} {
  error "tile clock: clk drives cells that are neither gates, macros nor registers"
}

# each clock gate at the middle of its registers, so that its own tree starts there
set tree_nets {}
set ::clock_branches {}
foreach gate [dict get $loads gates] {
  set inst [$gate getInst]
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [dict get [clock_loads $gated] registers]
  lassign [legal_spot [centroid $sinks]] x y
  $inst setLocation $x $y
  lappend tree_nets [$gated getName]
  lappend ::clock_branches [dict create name [plain_name [$inst getName]] input $gate net $gated offset 0 aim 0]
}

# trunk from a root buffer under the pin to the gates and to taps for the free registers and the SRAMs
set pin_box [[$block findBTerm clk] getBBox]
set root_spot [legal_spot [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]]
set root [clock_buffer $::env(CLOCK_TRUNK_CELL) clock_root $root_spot $clock_net]
set ::clock_trunk [output_net $root]
move_pins [dict get $loads gates] $::clock_trunk

set registers [dict get $loads registers]
set free_tap [clock_buffer $::env(CLOCK_TAP_CELL) clock_free_tap [legal_spot [centroid $registers]] $::clock_trunk]
move_pins $registers [output_net $free_tap]
lappend tree_nets [[output_net $free_tap] getName]
lappend ::clock_branches [dict create name free_registers input [$free_tap findITerm A] \
  net [output_net $free_tap] offset 0 aim 0]

# each SRAM on a driver of its own beside its clock pin, since its pin load at the end of
# a long wire costs hundreds of picoseconds; the tree builder leaves these alone
set held_nets [list $clock_net $::clock_trunk]
set held_cells [list $root $free_tap]
foreach sram [dict get $loads macros] {
  set inst [$sram getInst]
  set pin_box [$sram getBBox]
  set spot [legal_spot [list [$pin_box xMin] [$pin_box yMin]]]
  set driver [clock_buffer $::env(CLOCK_TAP_CELL) clock_[plain_name [$inst getName]] $spot $::clock_trunk]
  move_pins [list $sram] [output_net $driver]
  lappend ::clock_branches [dict create name [plain_name [$inst getName]] input [$driver findITerm A] \
    net [output_net $driver] offset 0 aim [expr {-$::env(SRAM_CLOCK_LEAD)}]]
  lappend held_nets [output_net $driver]
  lappend held_cells $driver
}

# the trunk split into regions across the tile, each with a driver amid its loads, so that
# no one wire of the trunk spans the tile
set trunk_loads {}
foreach iterm [$::clock_trunk getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_loads [list $iterm [lindex [center_of [$iterm getInst]] 0]]
  }
}
set by_x [lsort -integer -index 1 $trunk_loads]
set regions $::env(CLOCK_TRUNK_REGIONS)
set total [llength $by_x]
for {set region 0} {$region < $regions} {incr region} {
  set first [expr {($total * $region) / $regions}]
  set last [expr {($total * ($region + 1)) / $regions - 1}]
  set members [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
  set driver [clock_buffer $::env(CLOCK_TRUNK_CELL) clock_region$region [legal_spot [centroid $members]] $::clock_trunk]
  move_pins $members [output_net $driver]
  lappend held_nets [output_net $driver]
  lappend held_cells $driver
}

foreach net $held_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}

# the tree builder works below the gates and the free tap only
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) -max_skew 40]
puts "tile clock: trunk [$::clock_trunk getName] to [llength [dict get $loads gates]] gates, [llength $registers]\
  free registers and [llength [dict get $loads macros]] SRAMs"
