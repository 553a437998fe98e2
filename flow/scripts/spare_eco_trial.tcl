source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set out $::env(SPARE_DIR)
set started [clock seconds]

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare eco: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "spare eco: no net $name"
  }
  return $net
}

proc pin_of {inst term} {
  set iterm [[inst_of $inst] findITerm $term]
  if {$iterm eq "NULL"} {
    error "spare eco: no pin $inst/$term"
  }
  return $iterm
}

# every instance with its master, place, orientation and status
proc placements {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set start [placements $block]

# the same instances, masters, places, orientations and states as at the start
proc unchanged {block start step} {
  set now [placements $block]
  if {[dict size $now] != [dict size $start]} {
    error "spare eco: [dict size $start] instances at the start, [dict size $now] $step"
  }
  dict for {name state} $start {
    if {[dict get $now $name] ne $state} {
      error "spare eco: $name changed from $state to [dict get $now $name] $step"
    }
  }
}

# err_long is held low while a row is active in the cycle after abort_pulse and flush were both
# high. The registers have only QN, so the three nets taken from them carry the inverted signals.
set register {u_nbr.err_long$_SDFF_PP0_}
set group spare_g15
set clock_net clknet_leaf_15_clock_free_tap_net
set old_data [[pin_of $register D] getNet]
if {$old_data eq "NULL"} {
  error "spare eco: $register/D has no net"
}
set connections [list \
  ${group}_nor0 A _04643_ \
  ${group}_nor0 B _04622_ \
  ${group}_nor0 Y spare_eco_abort_flush \
  ${group}_dff0 D spare_eco_abort_flush \
  ${group}_dff0 CLK $clock_net \
  ${group}_dff0 QN spare_eco_abort_flush_n \
  ${group}_oa0 A1 spare_eco_abort_flush_n \
  ${group}_oa0 A2 _04651_ \
  ${group}_oa0 B [$old_data getName] \
  ${group}_oa0 Y spare_eco_err_long \
  $register D spare_eco_err_long]

global_route -start_incremental

# the spares and the tie net are dont-touch, which bars every connection change, so the mark is
# lifted for the edit and set again after it
set tie_net [net_of ${group}_tie]
set marked [list $tie_net]
foreach {inst term net} $connections {
  if {[[inst_of $inst] isDoNotTouch]} {
    lappend marked [inst_of $inst]
  }
  if {[$block findNet $net] ne "NULL" && [[net_of $net] isDoNotTouch]} {
    lappend marked [net_of $net]
  }
}
set marked [lsort -unique $marked]
foreach object $marked {
  $object setDoNotTouch 0
}

# new nets, then each pin off its old net and onto its new one
set touched [dict create]
set cut [dict create]
foreach {inst term net} $connections {
  if {[$block findNet $net] eq "NULL"} {
    odb::dbNet_create $block $net
    puts "spare eco: net $net created"
  }
  set iterm [pin_of $inst $term]
  set was [$iterm getNet]
  if {$was ne "NULL"} {
    dict set touched [$was getName] $was
    dict set cut [$was getName] $was
    $iterm disconnect
  }
  $iterm connect [net_of $net]
  dict set touched $net [net_of $net]
  puts "spare eco: $inst/$term [expr {$was eq "NULL" ? "open" : [$was getName]}] -> $net"
}
foreach object $marked {
  $object setDoNotTouch 1
}

unchanged $block $start "after the edit"

# A net that lost a pin is routed again from scratch, so that no stub is left on it. A net that
# only gained one keeps its wires and the router adds a branch: rerouting the whole clock leaf
# made its transition 4.7 ps worse and spread its arrivals from 2.1 to 6.1 ps.
set wires 0
dict for {name net} $cut {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
global_route -end_incremental
detailed_route -output_drc $out/spare_eco_drc.rpt -droute_end_iter 64 -verbose 1

set markers 0
if {[file exists $out/spare_eco_drc.rpt]} {
  set channel [open $out/spare_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
unchanged $block $start "after routing"
puts [format "spare eco: %d nets touched, %d wires destroyed, %d router violations, %d s" \
  [dict size $touched] $wires $markers [expr {[clock seconds] - $started}]]
puts "spare eco: touched [lsort [dict keys $touched]]"
puts "spare eco: routed again [lsort [dict keys $cut]]"

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
if {$markers} {
  error "spare eco: $markers router violations ($out/spare_eco_drc.rpt)"
}
