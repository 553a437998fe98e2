source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl

# the flow's own list of barred cells, which a session outside its stages does not apply: without
# it the slew repair put HB1xp67 delay cells on the adder chains of every tile
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_util.tcl]
set block [ord::get_db_block]
set out $::env(ECO_DIR)

# the A0 standard cells, their sizes and places, without fill and taps
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# sizes and places of the standard cells now
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# the wires extracted, one reading for each corner; a file is read once, so each reading has its own
proc read_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# only new and resized cells may move; a repair that shifted an unchanged cell is undone,
# and the nets of the changed cells are routed again
proc place_and_route_changes {block before} {
  set locked {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] was_master was_location
      if {$was_master eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setLocation {*}$was_location
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # a cell that legalization moved has its nets routed again as well
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  file mkdir $::env(REPORTS_DIR)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  return [dict size $touched]
}

set spef $out/eco_start.spef
read_wires $spef
set ::clock_tree_built 1

remove_fillers
global_route -start_incremental

# data transition against the B0 limit, then hold in both modes
# the tree's cells and nets keep the dont-touch that the clock step gave them, so only data paths change.
# the scan enable tree is a constant under case analysis, which repair_design passes by, so the case is lifted for it.
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

foreach sdc [list $::env(LEVEL_SHIFT_SDC) $::env(LEVEL_SDC)] {
  source $sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 0 -verbose
set rerouted [place_and_route_changes $block $start]

# The repairs judged the A0 wires, and some nets that the ECO routed anew came out longer than that,
# past the transition limit. Transition is repaired again on the ECO's own wires, up to three times.
# The fill cells add some coupling to the extracted wires, so they are in place for each reading.
for {set pass 2} {$pass <= 4} {incr pass} {
  filler_placement $::env(FILL_CELLS)
  read_wires $out/eco_pass$pass.spef
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set violations [sta::max_slew_violation_count]
  puts "eco: $violations transition violations on the routed ECO before pass $pass"
  if {!$violations || $pass == 4} break
  remove_fillers
  set before [cell_states $block]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  foreach sdc [list $::env(LEVEL_SHIFT_SDC) $::env(LEVEL_SDC)] {
    source $sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  incr rerouted [place_and_route_changes $block $before]
}

# changes against A0
set added 0
set resized 0
set moved 0
set removed 0
set channel [open $out/eco.rpt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    puts $channel "added   $name $master"
  } else {
    lassign [dict get $start $name] was_master was_location
    if {$was_master ne $master} {
      incr resized
      puts $channel "resized $name $was_master $master"
    }
    if {$was_location ne [$inst getLocation]} {
      incr moved
      puts $channel "moved   $name $was_location [$inst getLocation]"
    }
  }
}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts $channel "removed $name"
  }
}
set existing [llength [dict keys $start]]
puts $channel [format "eco: %d cells at start, %d added, %d resized, %d moved (%.2f%%), %d removed, %d nets rerouted" \
  $existing $added $resized $moved [expr {100.0 * $moved / $existing}] $removed $rerouted]
close $channel
puts [format "eco: %d added, %d resized, %d moved (%.2f%% of %d), %d removed, %d nets rerouted" \
  $added $resized $moved [expr {100.0 * $moved / $existing}] $existing $removed $rerouted]

global_connect
check_placement -verbose
file delete {*}[glob -nocomplain $out/eco_*.spef]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
