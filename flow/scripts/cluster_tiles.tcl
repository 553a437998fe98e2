set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "topaz_tile"} {
    lappend tiles [list [$inst getName] $inst]
  }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 6} {
  error "cluster tiles: expected 6 instances of topaz_tile, found [llength $tiles]"
}

# two rows of three about the spine
set channel $::env(TILE_CHANNEL)
set spine $::env(SPINE_HEIGHT)
set master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {3 * $tile_width + 2 * $channel}]
set left [expr {round(($die_width - $row_width) / 2.0 / 0.432) * 0.432}]
set south [expr {round(($die_height - 2 * $tile_height - $spine) / 2.0 / 2.16) * 2.16}]
set north [expr {$south + $tile_height + $spine}]

# u_tile0 to u_tile2 west to east in the south row, u_tile3 to u_tile5 mirrored
# in the north row, so that every tile's pin edge faces the spine
set index 0
foreach tile $tiles {
  set column [expr {$index % 3}]
  set x [expr {$left + $column * ($tile_width + $channel)}]
  if {$index < 3} {
    place_macro -macro_name [$tile getName] -location [list $x $south] -orientation R0 -exact
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $north] -orientation MX -exact
  }
  $tile setPlacementStatus FIRM
  incr index
}

# the register block and the hclk synchronizers held at the spine's west end, as planned,
# since placement otherwise pulls them into the first channel after the status counters
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set region [odb::dbRegion_create $block register_block]
odb::dbBox_create $region [$core xMin] [expr {round(($south + $tile_height) * $dbu) + $halo}] \
  [expr {[$core xMin] + round($::env(REGISTER_REGION_WIDTH) * $dbu)}] [expr {round($north * $dbu) - $halo}]
set group [odb::dbGroup_create $region register_block]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $::env(REGISTER_REGION_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {!$members} {
  error "cluster tiles: no cell for the register block's region"
}
puts "cluster tiles: $members cells held in the register block's region"
