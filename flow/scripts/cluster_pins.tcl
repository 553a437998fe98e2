set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# the tile rows sit symmetric about the middle, so the spine spans its height there
set spine_middle [expr {($die_bottom + $die_top) / 2.0}]
set spine_low [expr {$spine_middle - $::env(SPINE_HEIGHT) / 2.0 + 1.0}]
set spine_high [expr {$spine_middle + $::env(SPINE_HEIGHT) / 2.0 - 1.0}]

proc track_grid {layer_name direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [expr {[lindex $lines 0] / double($dbu)}] [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# pins from one end of a stretch, every spacing microns on the layer's tracks
proc line_up {names edge from spacing layer direction} {
  lassign [track_grid $layer $direction] origin pitch
  set position [expr {$origin + ceil(($from - $origin) / $pitch) * $pitch}]
  set step [expr {max(1, floor($spacing / $pitch)) * $pitch}]
  foreach name $names {
    if {$direction eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $position $edge] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $edge $position] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
  return [expr {$position - $step}]
}

proc spread {names edge from to layer direction} {
  set spacing [expr {($to - $from) / double([llength $names])}]
  lassign [track_grid $layer $direction] origin pitch
  if {$spacing < 2 * $pitch} {
    error "cluster pins: [llength $names] pins do not fit between $from and $to um"
  }
  line_up $names $edge [expr {$from + $spacing / 2.0}] $spacing $layer $direction
}

# stream input west and output east at the spine, the rest south from the clock corner
set stream_in [ports_matching {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tdata*}]
set stream_out [ports_matching {m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast m_axis_tdata*}]
set south [ports_matching {
  clk hclk rst_n hresetn
  hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq
  scan_en scan_in* scan_out*
}]

set placed [concat $stream_in $stream_out $south]
set missing [lmap name [ports_matching *] { expr {$name in $placed ? [continue] : $name} }]
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "cluster pins: ports without exactly one place: $missing"
}

spread $stream_in $die_left $spine_low $spine_high M4 y
spread $stream_out $die_right $spine_low $spine_high M4 y
set last [line_up $south $die_bottom [expr {$die_left + 1.0}] 0.48 M5 x]
puts [format "cluster pins: %d on the south edge up to x = %.2f um" [llength $south] $last]
