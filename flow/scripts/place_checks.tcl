set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# every endpoint timed
# an endpoint that only a set_max_delay bounds, such as the first stage of a reset
# synchronizer, is listed as unconstrained and counts as timed when it has a slack
# spare flip-flops have their clocks tied off, and are the only registers allowed without a clock
set listing $::env(REPORTS_DIR)/unclocked_registers.rpt
check_setup -verbose -no_clock > $listing
set channel [open $listing]
set unclocked {}
set spare_clocks 0
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name] || [string match "*generated-by*" $name]} continue
  if {[string match spare_g*_dff*/CLK $name]} {
    incr spare_clocks
  } else {
    lappend unclocked $name
  }
}
close $channel
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] unclocked registers, such as [lrange $unclocked 0 4]"
}
set spare_registers [llength [get_cells -quiet spare_g*_dff*]]
if {$spare_clocks != $spare_registers} {
  lappend faults "the listing of unclocked registers names $spare_clocks of $spare_registers spare flip-flops"
}
set listing $::env(REPORTS_DIR)/unconstrained_endpoints.rpt
check_setup -verbose -unconstrained_endpoints > $listing
set channel [open $listing]
set untimed {}
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name] || [string match "*generated-by*" $name]} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins] || [get_property [lindex $pins 0] slack_max] eq "INF"} {
    lappend untimed $name
  }
}
close $channel
if {[llength $untimed]} {
  lappend faults "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}

# macros fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# every supply pin on its net, and each supply net one connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  lappend faults "[expr {$loose - 10}] more supply pins are not connected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net_name -error_file $::env(REPORTS_DIR)/power_grid_$net_name.rpt} message]} {
    lappend faults "power grid $net_name: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "placement check: $fault"
  }
  error "placement check: [llength $faults] faults"
}
puts "placement check: endpoints constrained, [llength $macros] macros legal, supplies connected"
