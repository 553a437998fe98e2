set out $::env(FLAT_DIR)
set corners {slow fast}
define_corners {*}$corners
foreach lib $::env(FLAT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLAT_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# the top with each tile as its routed netlist, every level with its own extracted wires
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design topaz_cluster
# the kit has one set of wire values, so each file is read once for both corners; read once
# a corner, the tiles' files left the slow corner with the fast cell delays
set tiles [get_cells -filter "ref_name == topaz_tile"]
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the SRAMs inside the tiles have a typical view only, as in the tile's own constraints
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

set channel [open $out/topaz_cluster_flat.rpt w]
puts $channel [format "%-6s %-7s %-16s %6s %8s %8s %8s %8s %8s" clock corner sinks count earliest latest mean spread late_max]
set latest [dict create]
foreach clock_name {clk hclk} {
  foreach corner $corners {
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match ICG* $ref]} continue
      set arrival [rise_arrival $pin $corner]
      if {![llength $arrival]} continue
      lassign $arrival early late
      set kind [expr {[string match fakeram* $ref] ? "srams" : [string match u_tile* [get_full_name $pin]] ? "tile_registers" : "top_registers"}]
      dict lappend groups $kind [list [expr {($early + $late) / 2.0}] $late]
      if {$clock_name eq "clk" && $corner eq "slow" && (![dict exists $latest $kind] || $late > [lindex [dict get $latest $kind] 1])} {
        dict set latest $kind [list $pin $late]
      }
      if {$kind ne "srams"} {
        dict lappend groups all_registers [list [expr {($early + $late) / 2.0}] $late]
      }
    }
    # the timer has no arrival at a block's own pin, so each tile clock pin is read at the input
    # of the tile's first clock cell, behind the tile's short wire from the pin
    foreach tile [expr {$clock_name eq "clk" ? $tiles : {}}] {
      set name [get_full_name $tile]
      set loads [get_pins -quiet -of_objects [get_nets $name/clk] -filter "direction == input"]
      if {[llength $loads] != 1 || ![llength [set arrival [rise_arrival [lindex $loads 0] $corner]]]} {
        error "flat clock: no single clock cell behind $name/clk"
      }
      dict lappend groups tile_pins [list [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}] [lindex $arrival 1]]
    }
    dict for {kind entries} $groups {
      set mids [lmap entry $entries { lindex $entry 0 }]
      set lates [lmap entry $entries { lindex $entry 1 }]
      set low [tcl::mathfunc::min {*}$mids]
      set high [tcl::mathfunc::max {*}$mids]
      puts $channel [format "%-6s %-7s %-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock_name $corner $kind [llength $mids] \
        $low $high [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] [expr {$high - $low}] [tcl::mathfunc::max {*}$lates]]
    }
  }
}
puts $channel "\nmidway between early and late arrival; late_max is the latest late arrival, the insertion"

puts $channel "\nflat slack"
foreach corner $corners {
  puts $channel [format "%-6s setup %8.1f  hold %8.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $channel
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 3 -digits 1 >> $out/topaz_cluster_flat_paths.rpt
}

# the clock path, stage by stage, to the latest sink of each kind at the slow corner
set clock_paths $out/topaz_cluster_flat_clock_paths.rpt
file delete $clock_paths
dict for {kind entry} $latest {
  set pin [lindex $entry 0]
  set note [open $clock_paths a]
  puts $note "latest $kind: [get_full_name $pin]"
  close $note
  report_checks -path_delay max -scenes slow -from $pin -unconstrained -format full_clock_expanded -fields {slew cap} \
    -digits 1 >> $clock_paths
}
puts "flat clock: $out/topaz_cluster_flat.rpt"
