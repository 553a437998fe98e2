set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set ::die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {($die_left + $die_right) / 2.0}]

# every signal pin sits on the north edge, which faces the spine
# the flow sources this file inside a procedure, so settings that procedures share are global
set ::pin_layer M5
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::pin_layer]]
lassign [$grid getGridX] first_track second_track
set ::track_origin [expr {$first_track / double($dbu)}]
set ::track_pitch [expr {($second_track - $first_track) / double($dbu)}]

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

proc on_track {x} {
  return [expr {$::track_origin + round(($x - $::track_origin) / $::track_pitch) * $::track_pitch}]
}

proc place_from {names x spacing} {
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list [on_track $x] $::die_top] -force_to_die_boundary
    set x [expr {$x + $spacing}]
  }
}

proc spread {names from to} {
  set share [expr {($to - $from) / double([llength $names])}]
  set spacing [expr {floor($share / $::track_pitch) * $::track_pitch}]
  if {$spacing < 2 * $::track_pitch} {
    error "tile pins: [llength $names] pins do not fit between $from and $to um"
  }
  place_from $names [expr {$from + $share / 2.0}] $spacing
}

# west half
set west [ports_matching {
  scan_in*
  tin_valid tin_data* tin_sof tin_eol tin_ready
  cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata* cfg_err
}]

# middle
set middle_pins [ports_matching {rst_n clk scan_en}]

# east half
set east [ports_matching {
  tout_valid tout_data* tout_sof tout_eol tout_ready
  sts_in sts_out sts_in_stall sts_out_stall sts_frame sts_error sts_busy
  scan_out*
}]

set placed [concat $west $middle_pins $east]
set missing [lmap name [ports_matching *] { expr {$name in $placed ? [continue] : $name} }]
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "tile pins: ports without exactly one place on the north edge: $missing"
}

set edge_margin 2.0
set middle_gap 3.0
set middle_spacing [expr {32 * $::track_pitch}]
spread $west [expr {$die_left + $edge_margin}] [expr {$middle - $middle_gap}]
place_from $middle_pins [expr {$middle - $middle_spacing}] $middle_spacing
spread $east [expr {$middle + $middle_gap}] [expr {$die_right - $edge_margin}]
