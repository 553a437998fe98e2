source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_DIR)
set started [clock seconds]
set queries [dict create]
source $::env(ECO_NETS)

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco b1: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco b1: no net $name"
  }
  return $net
}

proc pin_of {inst term} {
  set iterm [[inst_of $inst] findITerm $term]
  if {$iterm eq "NULL"} {
    error "eco b1: no pin $inst/$term"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] + [$box dx] / 2.0}] [expr {[$box yMin] + [$box dy] / 2.0}]]
}

proc distance {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# the one register whose name starts with the given one
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "${name}\$" $plain] == 0 || $plain eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco b1: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc register_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco b1: $name has no output net"
  }
  return [$net getName]
}

# net of a queried function, true or inverted, whose driver lies nearest to a place
proc query {name polarity place} {
  global queries
  if {![dict exists $queries $name $polarity]} {
    error "eco b1: no query $name"
  }
  set best {}
  set best_distance 1e12
  foreach candidate [dict get $queries $name $polarity] {
    set net [net_of [dict get $candidate net]]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    # a register's own output also carries its scan path, so a buffered copy within 30 um is taken first
    set length [distance [centre $driver] $place]
    if {[[$driver getMaster] isSequential]} {
      set length [expr {$length + 30.0}]
    }
    if {$length < $best_distance} {
      set best [$net getName]
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "eco b1: no $polarity net of $name"
  }
  return $best
}

# drive strength that a master's name gives (INVx3 3, BUFx12f 12, INVxp67 0.67), 1 where it gives none
proc drive_of {master} {
  if {[regexp {x(\d+)f?_} $master -> whole]} {
    return [expr {double($whole)}]
  }
  if {[regexp {xp(\d+)_} $master -> fraction]} {
    return [expr {double("0.$fraction")}]
  }
  return 1.0
}

# net of a queried function, true or inverted, that a branch to a place loads least: a net's transition
# grows with its driver's resistance times its capacitance, taken here as the half-perimeter of its pins
# and the place over the drive strength in the driver's name; a register's own output also carries its
# scan path, so it counts 30 um more, as in query
proc query_driven {name polarity place} {
  global queries
  if {![dict exists $queries $name $polarity]} {
    error "eco b1: no query $name"
  }
  set best {}
  set best_cost 1e12
  foreach candidate [dict get $queries $name $polarity] {
    set net [net_of [dict get $candidate net]]
    lassign $place xmin ymin
    lassign $place xmax ymax
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      lassign [centre [$iterm getInst]] x y
      set xmin [expr {min($xmin, $x)}]
      set ymin [expr {min($ymin, $y)}]
      set xmax [expr {max($xmax, $x)}]
      set ymax [expr {max($ymax, $y)}]
    }
    if {$driver eq "NULL"} {
      continue
    }
    set length [distance [list $xmin $ymin] [list $xmax $ymax]]
    if {[[$driver getMaster] isSequential]} {
      set length [expr {$length + 30.0}]
    }
    set cost [expr {$length / [drive_of [[$driver getMaster] getName]]}]
    if {$cost < $best_cost} {
      set best [$net getName]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco b1: no $polarity net of $name"
  }
  puts [format "eco b1: %s %s from %s (%s), %.1f um over drive" $name $polarity $best \
    [[[driver_of $best] getMaster] getName] $best_cost]
  return $best
}

# spare groups, free until the change takes one, chosen by distance
set used_groups {}
proc free_groups {place} {
  global used_groups
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_g\d+)_tie0$} [$inst getName] -> group] && $group ni $used_groups} {
      lappend groups [list $group [distance [centre $inst] $place]]
    }
  }
  if {![llength $groups]} {
    error "eco b1: no free spare group"
  }
  return [lsort -real -index 1 $groups]
}

proc take_group {group place} {
  lappend ::used_groups $group
  puts [format "eco b1: group %s, %.1f um from the logic it joins" $group \
    [distance [centre [inst_of ${group}_tie0]] $place]]
  return $group
}

proc nearest_group {place} {
  return [take_group [lindex [free_groups $place] 0 0] $place]
}

proc place_of {args} {
  set x 0.0
  set y 0.0
  foreach inst $args {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

# the instance that drives a net
proc driver_of {name} {
  foreach iterm [[net_of $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco b1: $name has no driving instance"
}

# the clock net of a register's clock pin
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "eco b1: [$inst getName] has no clock net"
  }
  return [$net getName]
}

# the scan input port that a scan flip-flop's chain starts at, through buffers and flip-flops
proc chain_of {inst} {
  set block [ord::get_db_block]
  for {set steps 0} {$steps < 100000} {incr steps} {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set iterm $term
          break
        }
      }
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "eco b1: the chain of [$inst getName] has no driver at [$net getName]"
    }
    set inst $driver
  }
  error "eco b1: no chain start found"
}

# a register whose scan input comes from another scan flip-flop, so that a new one fits in between
proc spliceable {inst} {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [string match spare_* [$inst getName]]} {
    return 0
  }
  set net [$si getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [expr {[[$term getInst] findITerm SI] ne "NULL"}]
    }
  }
  return 0
}

# a scan flip-flop on the given clock net, nearest to a place, whose scan input comes from
# another flip-flop of the chain, so that a new register can be spliced in front of it
proc chain_link {leaf place} {
  set best NULL
  set best_distance 1e12
  foreach iterm [[net_of $leaf] getITerms] {
    set inst [$iterm getInst]
    if {![spliceable $inst]} {
      continue
    }
    set length [distance [centre $inst] $place]
    if {$length < $best_distance} {
      set best $inst
      set best_distance $length
    }
  }
  if {$best eq "NULL"} {
    error "eco b1: no chain link on $leaf"
  }
  set chain [chain_of $best]
  puts [format "eco b1: chain link %s on %s, %.1f um away, chain %s" [$best getName] $leaf $best_distance $chain]
  lappend ::spliced $chain
  return $best
}

# the register nearest to a place among those on the given clock nets, or on any net whose name
# matches a pattern, that can take a new register in front of it in its chain
proc nearest_register {place pattern} {
  set best NULL
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![spliceable $inst]} {
        continue
      }
      set length [distance [centre $inst] $place]
      if {$length < $best_distance} {
        set best $inst
        set best_distance $length
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco b1: no register on $pattern"
  }
  return $best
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

proc unchanged {block start step} {
  set now [placements $block]
  if {[dict size $now] != [dict size $start]} {
    error "eco b1: [dict size $start] instances at the start, [dict size $now] $step"
  }
  dict for {name state} $start {
    if {[dict get $now $name] ne $state} {
      error "eco b1: $name changed from $state to [dict get $now $name] $step"
    }
  }
}

# the level's change: a list of instance, pin and net, the spare flip-flops that become registers
# with the RTL's names, and the chains that gain one of them
set connections {}
set new_registers {}
set spliced {}
source $::env(ECO_CHANGE)

global_route -start_incremental

# the spares and their tie nets are dont-touch, which bars every connection change, so the mark
# is lifted for the edit and set again after it
set marked {}
foreach {inst term net} $connections {
  if {[[inst_of $inst] isDoNotTouch]} {
    lappend marked [inst_of $inst]
  }
  set was [[pin_of $inst $term] getNet]
  if {$was ne "NULL" && [$was isDoNotTouch]} {
    lappend marked $was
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
  }
  set iterm [pin_of $inst $term]
  set was [$iterm getNet]
  if {$was ne "NULL"} {
    if {[$was getName] eq $net} {
      continue
    }
    dict set cut [$was getName] $was
    $iterm disconnect
  }
  $iterm connect [net_of $net]
  dict set touched $net [net_of $net]
  puts "eco b1: $inst/$term [expr {$was eq "NULL" ? "open" : [$was getName]}] -> $net"
}
foreach object $marked {
  $object setDoNotTouch 1
}

unchanged $block $start "after the edit"

# A net that lost a pin is routed again from scratch, so that no stub is left on it. A net that
# only gained one keeps its wires and the router adds a branch, which leaves a clock leaf as it was.
set wires 0
dict for {name net} $cut {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
global_route -end_incremental
file mkdir $::env(REPORTS_DIR)
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1

set markers 0
if {[file exists $drc_file]} {
  set drc [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
unchanged $block $start "after routing"
puts [format "eco b1: %d nets with a new pin, %d nets that lost one, %d wires destroyed, %d router violations, %d s" \
  [dict size $touched] [dict size $cut] $wires $markers [expr {[clock seconds] - $started}]]
puts "eco b1: groups [lsort $used_groups]"
puts "eco b1: new pins on [lsort [dict keys $touched]]"
puts "eco b1: routed again [lsort [dict keys $cut]]"

# used spares with the net each one drives now, new registers and chain changes, for the checks
set table [open $out/spares.tsv w]
puts $table "instance\tmaster\toutput"
foreach inst [lsort -dictionary [lsort -unique [lmap {inst term net} $connections {set inst}]]] {
  if {![string match spare_* $inst]} {
    continue
  }
  set output ""
  foreach iterm [[inst_of $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [[$iterm getNet] getName]
    }
  }
  puts $table "$inst\t[[[inst_of $inst] getMaster] getName]\t$output"
}
close $table
set table [open $out/registers.tsv w]
puts $table "instance\tregister"
foreach {inst name} $new_registers {
  puts $table "$inst\t$name"
}
close $table
set table [open $out/chains.tsv w]
puts $table "chain\tadded"
foreach chain [lsort -unique $spliced] {
  puts $table "$chain\t[llength [lsearch -all -exact $spliced $chain]]"
}
close $table
set table [open $out/nets.tsv w]
puts $table "net\tchange"
foreach name [lsort [dict keys $touched]] {
  puts $table "$name\tnew pin"
}
foreach name [lsort [dict keys $cut]] {
  puts $table "$name\tlost pin"
}
close $table

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
if {$markers} {
  error "eco b1: $markers router violations ($drc_file)"
}
