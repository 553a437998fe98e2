proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_node {iterm} {
  return "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
}

# nets of the trunk rule from a cell to cells, each load on its own ladder from the driver,
# in sections of at most 10 um
proc write_trunk_parasitics {file} {
  lassign $::env(CLOCK_TRUNK_WIRE) x_resistance x_capacitance y_resistance y_capacitance
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set channel [open $file w]
  puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $channel "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set loads {}
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue

    set name [$net getName]
    lassign [pin_center $driver] driver_x driver_y
    set capacitors {}
    set resistors {}
    set node 0
    set total 0.0
    foreach load $loads {
      lassign [pin_center $load] load_x load_y
      set dx [expr {abs($load_x - $driver_x) / double($units)}]
      set dy [expr {abs($load_y - $driver_y) / double($units)}]
      set sections [expr {max(1, int(ceil(($dx + $dy) / 10.0)))}]
      set resistance [expr {($dx * $x_resistance + $dy * $y_resistance) / $sections}]
      set capacitance [expr {($dx * $x_capacitance + $dy * $y_capacitance) / $sections}]
      set previous [pin_node $driver]
      for {set section 1} {$section < $sections} {incr section} {
        set here "$name:[incr node]"
        lappend resistors [list $previous $here $resistance]
        lappend capacitors [list $here $capacitance]
        set previous $here
      }
      lappend resistors [list $previous [pin_node $load] $resistance]
      lappend capacitors [list [pin_node $load] $capacitance]
      set total [expr {$total + $sections * $capacitance}]
    }

    puts $channel [format "*D_NET %s %.4f\n*CONN\n*I %s O" $name $total [pin_node $driver]]
    foreach load $loads {
      puts $channel "*I [pin_node $load] I"
    }
    puts $channel "*CAP"
    set index 0
    foreach entry $capacitors {
      puts $channel [format "%d %s %.5f" [incr index] {*}$entry]
    }
    puts $channel "*RES"
    set index 0
    foreach entry $resistors {
      puts $channel [format "%d %s %s %.4f" [incr index] {*}$entry]
    }
    puts $channel "*END\n"
    incr count
  }
  close $channel
  return $count
}

# Before routing, the estimates give a net of the clock_trunk rule the capacitance of a wire of
# the layer's own width, and its resistance as well once the rule is read back from the database,
# so they misread the trunk by tens of picoseconds. Every estimate is therefore followed by a
# model of the trunk nets, read as SPEF, from the distance between their pins and CLOCK_TRUNK_WIRE.
if {[info commands estimate_parasitics_alone] eq ""} {
  rename estimate_parasitics estimate_parasitics_alone
  proc estimate_parasitics {args} {
    set result [estimate_parasitics_alone {*}$args]
    set file [file join $::env(OBJECTS_DIR) clock_trunk.spef]
    if {![write_trunk_parasitics $file]} {
      error "trunk parasitics: no net of the clock_trunk rule"
    }
    read_spef $file
    return $result
  }
}
