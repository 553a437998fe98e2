source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_util.tcl]

set block [ord::get_db_block]
set revision $::env(ECO_REPORT_REVISION)
set eco $::env(ECO_DIR)

# SS, TT and FF as the flow names its corners
set corner_names [dict create slow SS typical TT fast FF]
foreach corner [dict keys $corner_names] {
  if {$corner ni $::env(CORNERS)} {
    error "eco b1 report: corner $corner is not loaded (CORNERS $::env(CORNERS))"
  }
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco b1 report: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco b1 report: no net $name"
  }
  return $net
}

proc pin_of {inst term} {
  set iterm [[inst_of $inst] findITerm $term]
  if {$iterm eq "NULL"} {
    error "eco b1 report: no pin $inst/$term"
  }
  return $iterm
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc microns_of {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box dx] / 2.0}] [expr {[$box yMin] + [$box dy] / 2.0}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [microns_of [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# an ECO table under its header
proc read_table {file header} {
  if {![file exists $file]} {
    error "eco b1 report: no file $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join $header \t]} {
    error "eco b1 report: $file starts with '[lindex $lines 0]', not '[join $header \t]'"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row [split $line \t]
    if {[llength $row] != [llength $header]} {
      error "eco b1 report: $file: line '$line' has [llength $row] fields, not [llength $header]"
    }
    lappend rows $row
  }
  return $rows
}

# pins and nets of the ECO log
set log_file $eco/eco_b1.log
if {![file exists $log_file]} {
  error "eco b1 report: no file $log_file"
}
set channel [open $log_file]
set log_lines [split [read $channel] \n]
close $channel
set connections {}
set gained {}
set lost {}
foreach line $log_lines {
  if {[regexp {^eco b1: new pins on (.*)$} $line -> names]} {
    set gained $names
  } elseif {[regexp {^eco b1: routed again (.*)$} $line -> names]} {
    set lost $names
  } elseif {[regexp {^eco b1: (\S+)/([^/\s]+) (\S+) -> (\S+)$} $line -> inst term was now]} {
    lappend connections [list $inst $term $was $now]
  }
}
if {![llength $gained] || ![llength $lost] || ![llength $connections]} {
  error "eco b1 report: $log_file lacks the lines of new pins, nets routed again or connections"
}

set spares [read_table $eco/spares.tsv {instance master output}]
set registers [read_table $eco/registers.tsv {instance register}]
if {![llength $spares]} {
  error "eco b1 report: $eco/spares.tsv lists no spare cell"
}

# logged pins on their B0 or B1 nets
foreach connection $connections {
  lassign $connection inst term was now
  set net [[pin_of $inst $term] getNet]
  set name [expr {$net eq "NULL" ? "open" : [$net getName]}]
  set expected [expr {$revision eq "B1" ? $now : $was}]
  if {$name ne $expected} {
    error "eco b1 report: $inst/$term is on $name in $revision, the ECO log says $expected"
  }
}

proc new_net {inst term} {
  foreach connection $::connections {
    if {[lindex $connection 0] eq $inst && [lindex $connection 1] eq $term} {
      return [lindex $connection 3]
    }
  }
  error "eco b1 report: the ECO log has no connection of $inst/$term"
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tie_net $net]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# the nearest non-spare instance on the nets of a spare cell; where those nets reach spare cells
# alone, the search goes on through the spare cells on them, and the one it went through is kept
proc joined_logic {origin} {
  set frontier [list [list $origin {}]]
  set seen_insts [list [$origin getName]]
  set seen_nets {}
  while {[llength $frontier]} {
    set best {}
    set next {}
    foreach entry $frontier {
      lassign $entry inst via
      foreach net [signal_nets $inst] {
        if {[$net getName] in $seen_nets} {
          continue
        }
        lappend seen_nets [$net getName]
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {[$other getName] in $seen_insts} {
            continue
          }
          if {[spare $other]} {
            lappend seen_insts [$other getName]
            lappend next [list $other [expr {$via eq "" ? [$other getName] : $via}]]
            continue
          }
          set length [distance $origin $other]
          if {![llength $best] || $length < [lindex $best 1]} {
            set best [list [$other getName] $length [expr {$via eq "" ? "-" : $via}]]
          }
        }
      }
    }
    if {[llength $best]} {
      return $best
    }
    set frontier $next
  }
  error "eco b1 report: [$origin getName] joins no logic outside the spare cells"
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }
  return [format %.1f [microns_of [$wire getLength]]]
}

# worst transition over a net's pins
proc worst_transition {net corner} {
  set pins [lmap iterm [$net getITerms] {sta::db_to_sta_pin $iterm}]
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [plain [$bterm getName]]]
    if {[llength $port] != 1} {
      error "eco b1 report: no single port [$bterm getName] on [$net getName]"
    }
    lappend pins $port
  }
  set worst {}
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
      error "eco b1 report: no transition at [plain [get_full_name $pin]] at $corner: [string trim $text]"
    }
    set worst [expr {[llength $worst] ? max($worst, $rise_max, $fall_max) : max($rise_max, $fall_max)}]
  }
  if {![llength $worst]} {
    error "eco b1 report: [$net getName] has no pin"
  }
  return $worst
}

# a net held at a constant
proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]] ne "X"} {
      return 1
    }
  }
  return 0
}

proc endpoint_slack {iterm corner delay} {
  set ends [find_timing_paths -to [sta::db_to_sta_pin $iterm] -scenes $corner -path_delay $delay]
  if {![llength $ends]} {
    return "no path"
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

set figures [dict create revision $revision database $::env(ECO_REPORT_DB) \
  digest [string range [lindex [exec sha256sum $::env(ECO_REPORT_DB)] 0] 0 15] \
  func $::env(LEVEL_SDC) shift $::env(LEVEL_SHIFT_SDC)]

# used spare cells
foreach row $spares {
  lassign $row name master output
  set inst [inst_of $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco b1 report: $name is a [[$inst getMaster] getName] in $revision, spares.tsv says $master"
  }
  dict set figures spare $name place [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$revision eq "B1"} {
    set driven {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driven [[$iterm getNet] getName]
      }
    }
    if {$driven ne $output} {
      error "eco b1 report: $name drives '$driven', spares.tsv says $output"
    }
    dict set figures spare $name joins [joined_logic $inst]
  }
}

# extracted parasitics for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_b1_report.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# clock leaves of the new registers, named by the ECO log in both revisions
set leaves {}
foreach row $registers {
  lassign $row name register
  inst_of $name
  set leaf [new_net $name CLK]
  lappend leaves $leaf
  set net [net_of $leaf]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  dict set figures leaf $leaf sinks [llength $sinks]
  dict set figures leaf $leaf wire [wire_length $net]
  foreach corner {slow typical} {
    dict set figures leaf $leaf transition $corner [format %.1f [worst_transition $net $corner]]
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach iterm $sinks {
      set arrival [rise_arrival [sta::db_to_sta_pin $iterm] $corner]
      if {![llength $arrival]} {
        error "eco b1 report: no clock arrival at [plain [[$iterm getInst] getName]] on $leaf at $corner"
      }
      lappend arrivals [lindex $arrival 1]
    }
    dict set figures leaf $leaf arrival $corner \
      [list [format %.1f [tcl::mathfunc::min {*}$arrivals]] [format %.1f [tcl::mathfunc::max {*}$arrivals]]]
  }
}

# new and changed data nets
set changed [lsort -unique [concat $gained $lost]]
if {$revision eq "B1"} {
  foreach net [$block getNets] {
    if {[string match b1_* [$net getName]] && [$net getName] ni $changed} {
      error "eco b1 report: [$net getName] is not among the nets that the ECO log names"
    }
  }
}
foreach name $changed {
  if {$name in $leaves} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$revision eq "B0" && [string match b1_* $name]} {
      dict set figures net $name {}
      continue
    }
    error "eco b1 report: no net $name in $revision"
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "eco b1 report: clock net $name changed but joins no new register"
  }
  set entry [dict create pins [llength [$net getITerms]] wire [wire_length $net] constant 0]
  if {[tie_net $net]} {
    dict set entry transition tie
  } else {
    dict set entry transition [format %.1f [worst_transition $net slow]]
    dict set entry constant [constant_net $net]
  }
  dict set figures net $name $entry
}

# endpoints that the change reaches
set endpoints {}
foreach connection $connections {
  lassign $connection inst term
  if {[spare [inst_of $inst]]} {
    continue
  }
  if {$term ni {D SI}} {
    error "eco b1 report: the change moves $inst/$term, which is neither a D nor an SI pin"
  }
  lappend endpoints [list $inst $term [expr {$term eq "D" ? "new D logic" : "new scan input"}]]
}
foreach row $registers {
  lappend endpoints [list [lindex $row 0] D "new register"]
}

# slack by mode
foreach mode {func shift} sdc [list $::env(LEVEL_SDC) $::env(LEVEL_SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    dict set figures worst $mode $corner [list [format %.1f [worst_slack -max -scene $corner]] \
      [format %.1f [worst_slack -min -scene $corner]]]
    foreach endpoint $endpoints {
      lassign $endpoint inst term
      set iterm [pin_of $inst $term]
      dict set figures endpoint "$inst/$term" $mode $corner \
        [list [endpoint_slack $iterm $corner max] [endpoint_slack $iterm $corner min]]
    }
  }
}

# A net that the case analysis of the constraints holds constant has no transition in either mode,
# so it is measured again with the functional constraints and that case analysis lifted.
set held {}
dict for {name entry} [dict get $figures net] {
  if {[dict size $entry] && [dict get $entry constant]} {
    lappend held $name
  }
}
if {[llength $held]} {
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  set cased {}
  foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      lappend cased $port
    }
  }
  if {![llength $cased]} {
    error "eco b1 report: [join $held {, }] constant with no case analysis on a port"
  }
  unset_case_analysis $cased
  dict set figures lifted [lmap port $cased {get_full_name $port}]
  foreach name $held {
    dict set figures net $name lifted [format %.1f [worst_transition [net_of $name] slow]]
  }
}

if {$revision eq "B0"} {
  set channel [open $::env(ECO_REPORT_OUT) w]
  puts $channel $figures
  close $channel
  puts "eco b1 report: B0 figures $::env(ECO_REPORT_OUT)"
  exit
}

# B1 beside B0
set channel [open $::env(ECO_REPORT_BEFORE)]
set before [read $channel]
close $channel
if {[dict get $before revision] ne "B0"} {
  error "eco b1 report: $::env(ECO_REPORT_BEFORE) holds [dict get $before revision] figures, not B0's"
}
set after $figures

proc figure {figures args} {
  if {![dict exists $figures {*}$args]} {
    error "eco b1 report: no [dict get $figures revision] figure [join $args { }]"
  }
  return [dict get $figures {*}$args]
}

proc table {channel header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    if {[llength $row] != [llength $header]} {
      error "eco b1 report: row '$row' does not fit its table"
    }
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  foreach row [linsert $rows 0 $header] {
    puts $channel [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  puts $channel ""
}

proc limit_note {value limit} {
  if {![string is double -strict $value]} {
    return ""
  }
  return [expr {$value > $limit ? "over" : "met"}]
}

set report $::env(ECO_REPORT_OUT)
set channel [open $report w]
puts $channel "B1 change of $::env(DESIGN_NAME), B0 and B1 measured alike"
puts $channel ""
foreach side [list $before $after] {
  puts $channel "[dict get $side revision] database [dict get $side database] (sha256 [dict get $side digest])"
}
puts $channel "constraints [dict get $after func], shift mode [dict get $after shift]"
puts $channel "router's extraction, corners SS (slow), TT (typical), FF (fast)"
puts $channel "ECO outputs $eco"
puts $channel ""

puts $channel "1. Used spare cells"
puts $channel ""
set rows {}
foreach row $spares {
  lassign $row name master output
  if {[figure $before spare $name place] ne [figure $after spare $name place]} {
    error "eco b1 report: $name moved from [figure $before spare $name place] to [figure $after spare $name place]"
  }
  lassign [figure $after spare $name joins] logic length via
  regexp {^(spare_g\d+)_} $name -> group
  lappend rows [list $name $group $master $output [plain $logic] [format %.1f $length] $via]
}
table $channel {instance group master drives joins distance_um through} $rows
puts $channel "distance: Manhattan, centre to centre, to the nearest non-spare instance on the cell's nets;"
puts $channel "where those nets reach spare cells alone, through the first spare cell on the way"
puts $channel ""

puts $channel "2. Spare flip-flops that became registers"
puts $channel ""
if {![llength $registers]} {
  puts $channel "none: $eco/registers.tsv lists no register"
  puts $channel ""
}
foreach row $registers {
  lassign $row name register
  set leaf [new_net $name CLK]
  puts $channel "$name, register $register, clock leaf $leaf"
  set wire_before [figure $before leaf $leaf wire]
  set wire_after [figure $after leaf $leaf wire]
  set rows [list \
    [list sinks [figure $before leaf $leaf sinks] [figure $after leaf $leaf sinks] ""] \
    [list "wire length (um)" $wire_before $wire_after ""] \
    [list "added clock branch (um)" "" [format %.1f [expr {$wire_after - $wire_before}]] ""]]
  foreach corner {slow typical} {
    set value_before [figure $before leaf $leaf transition $corner]
    set value_after [figure $after leaf $leaf transition $corner]
    lappend rows [list "worst transition [dict get $corner_names $corner] (ps, limit 80)" $value_before $value_after \
      [limit_note $value_after 80]]
  }
  foreach corner {slow fast} {
    foreach bound {min max} index {0 1} {
      lappend rows [list "late arrival [dict get $corner_names $corner], $bound over the sinks (ps)" \
        [lindex [figure $before leaf $leaf arrival $corner] $index] [lindex [figure $after leaf $leaf arrival $corner] $index] ""]
    }
  }
  table $channel {figure B0 B1 B1_limit} $rows
}

puts $channel "3. New and changed data nets"
puts $channel ""
set rows {}
set lifted_rows {}
foreach name $changed {
  if {$name in $leaves} {
    continue
  }
  if {[string match b1_* $name]} {
    set kind new
  } elseif {$name in $gained && $name in $lost} {
    set kind "gained and lost pins"
  } elseif {$name in $gained} {
    set kind "gained pins"
  } else {
    set kind "lost pins"
  }
  set entry_before [figure $before net $name]
  set entry_after [figure $after net $name]
  if {[dict size $entry_before]} {
    set old [list [dict get $entry_before pins] [dict get $entry_before wire] [dict get $entry_before transition]]
  } else {
    set old {- - -}
  }
  set transition [dict get $entry_after transition]
  set note [limit_note $transition 100]
  if {$transition eq "tie"} {
    set kind "$kind, tie"
  } elseif {[dict get $entry_after constant]} {
    set note constant
    set value_before [expr {[dict size $entry_before] ? [figure $before net $name lifted] : "-"}]
    set value_after [figure $after net $name lifted]
    lappend lifted_rows [list $name $value_before $value_after [limit_note $value_after 100]]
  }
  lappend rows [list $name $kind [lindex $old 0] [dict get $entry_after pins] [lindex $old 1] [dict get $entry_after wire] \
    [lindex $old 2] $transition $note]
}
table $channel {net change pins_B0 pins_B1 wire_B0_um wire_B1_um transition_SS_B0_ps transition_SS_B1_ps B1_limit_100} $rows
if {[llength $leaves]} {
  puts $channel "clock leaves that gained a pin are in section 2: [join [lsort -unique $leaves] {, }]"
}
puts $channel "tie: a spare group's constant net, which has no transition"
puts $channel ""
if {[llength $lifted_rows]} {
  puts $channel "constant: held by the functional case analysis on [join [figure $after lifted] {, }]; transition at SS"
  puts $channel "with the functional constraints and that case analysis lifted (ps)"
  table $channel {net B0 B1 B1_limit_100} $lifted_rows
}

puts $channel "4. Slack"
puts $channel ""
set rows {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} index {0 1} {
      set value_before [lindex [figure $before worst $mode $corner] $index]
      set value_after [lindex [figure $after worst $mode $corner] $index]
      lappend rows [list $mode [dict get $corner_names $corner] $check $value_before $value_after \
        [format %+.1f [expr {$value_after - $value_before}]]]
    }
  }
}
puts $channel "worst slack of the level (ps)"
table $channel {mode corner check B0 B1 change} $rows
set rows {}
foreach endpoint $endpoints {
  lassign $endpoint inst term role
  foreach mode {func shift} {
    foreach corner {slow fast} {
      lassign [figure $before endpoint "$inst/$term" $mode $corner] setup_before hold_before
      lassign [figure $after endpoint "$inst/$term" $mode $corner] setup_after hold_after
      lappend rows [list [plain $inst]/$term $role $mode [dict get $corner_names $corner] \
        $setup_before $setup_after $hold_before $hold_after]
    }
  }
}
puts $channel "slack at the endpoints that the change reaches (ps)"
table $channel {endpoint reached_by mode corner setup_B0 setup_B1 hold_B0 hold_B1} $rows
close $channel

# report sections
set channel [open $report]
set text [read $channel]
close $channel
foreach section {"1. Used spare cells" "2. Spare flip-flops that became registers" "3. New and changed data nets" "4. Slack"} {
  if {[string first "\n$section\n" $text] < 0} {
    error "eco b1 report: section '$section' is missing from $report"
  }
}
puts "eco b1 report: $report"
