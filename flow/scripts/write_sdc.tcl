set design $::env(SDC_DESIGN)
set constraints $::env(SDC_CONSTRAINTS)

# the blocks come with their LEF, so the helper leaves them out of the clock's registers as in the sign-off
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $design
read_spef $::env(SDC_SPEF)

# the project's constraints, whose helper picks each clock's reference register on this tree
set ::clock_tree_built 1
read_sdc $constraints
puts "sdc: $constraints on $::env(SDC_NETLIST) and $::env(SDC_SPEF), clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# a command as name, flags, values and the objects under each flag, after substitution in the session
proc command_key {text} {
  if {[catch {uplevel #0 [list subst $text]} words]} {
    error "sdc: can't evaluate '$text': $words"
  }
  set flag ""
  set flags {}
  set values {}
  set objects {}
  foreach word [lrange $words 1 end] {
    if {[regexp {^-[a-z_]+$} $word]} {
      set flag $word
      lappend flags $word
    } elseif {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
      if {[catch {get_full_name $word} name]} {
        set name [get_name $word]
      }
      dict lappend objects $flag "$type:$name"
    } elseif {[string is double -strict $word]} {
      lappend values [format %.4f $word]
    } else {
      lappend values $word
    }
  }
  return [list [list [lindex $words 0] [lsort $flags] [lsort $values]] $objects]
}

# the SDC commands of the constraints and the files they source, and each exception with the comment of its paragraph
set exception_commands {set_case_analysis set_disable_timing set_clock_groups set_false_path set_multicycle_path
  set_max_delay set_min_delay create_generated_clock}
set source_commands {}
set notes {}
proc read_constraints {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set comment {}
  set after_command 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    while {[string index $line end] eq "\\" && $index + 1 < [llength $lines]} {
      incr index
      set line "[string range $line 0 end-1] [string trim [lindex $lines $index]]"
    }
    if {$line eq ""} {
      set comment {}
      set after_command 0
    } elseif {[string index $line 0] eq "#"} {
      if {$after_command} {
        set comment {}
        set after_command 0
      }
      lappend comment $line
    } elseif {[regexp {^source\s+(\S+)$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
      read_constraints $sourced
    } else {
      set after_command 1
      set name [lindex [split $line] 0]
      if {[regexp {^(set_\w+|create_\w+|group_path)$} $name] && $name ni $::source_commands} {
        lappend ::source_commands $name
      }
      if {$name in $::exception_commands} {
        lappend ::notes [list {*}[command_key $line] $line $comment]
      }
    }
  }
}
read_constraints $constraints

# the timer's own copy of the constraints, with the reference pins it resolved
set written $::env(SDC_OUT).write_sdc
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [string trimright [read $channel]] \n]
close $channel
file delete $written
set statements {}
set statement ""
foreach line $lines {
  if {$statement ne ""} {
    append statement \n$line
  } else {
    set statement $line
  }
  if {[string index $line end] ne "\\"} {
    lappend statements $statement
    set statement ""
  }
}

# each exception under the comment of the constraint it came from, and each constraint found again
set faults {}
set written_commands {}
set covered {}
set output {}
set last_comment {}
foreach statement $statements {
  if {[string trim $statement] eq "" || [string index $statement 0] eq "#"} {
    if {[lindex $output end] ne ""} {
      lappend output ""
    }
    set last_comment {}
    continue
  }
  set joined [string map [list \\\n " "] $statement]
  set name [lindex [split $joined] 0]
  if {$name ni $written_commands} {
    lappend written_commands $name
  }
  if {$name ni $exception_commands} {
    lappend output $statement
    set last_comment {}
    continue
  }
  lassign [command_key $joined] key objects
  set found {}
  foreach note $notes {
    lassign $note note_key note_objects text comment
    if {$note_key ne $key} continue
    set inside 1
    dict for {flag names} $objects {
      foreach name $names {
        if {![dict exists $note_objects $flag] || $name ni [dict get $note_objects $flag]} {
          set inside 0
        }
      }
    }
    if {!$inside} continue
    if {$found eq ""} {
      set found $comment
    }
    dict set covered $text "" "" 1
    dict for {flag names} $objects {
      foreach name $names {
        dict set covered $text $flag $name 1
      }
    }
  }
  if {$found eq ""} {
    lappend faults "no commented constraint in $constraints gives '[regsub -all {\s+} $joined " "]'"
  } elseif {$found ne $last_comment} {
    if {[lindex $output end] ne ""} {
      lappend output ""
    }
    lappend output {*}$found
  }
  lappend output $statement
  set last_comment $found
}
foreach note $notes {
  lassign $note key objects text comment
  if {![dict exists $covered $text]} {
    lappend faults "'$text' is not in the timer's constraints"
    continue
  }
  dict for {flag names} $objects {
    foreach name $names {
      if {![dict exists $covered $text $flag $name]} {
        lappend faults "'$text' lost $name in the timer's constraints"
      }
    }
  }
}
foreach name $source_commands {
  if {$name ni $written_commands} {
    lappend faults "the timer wrote no $name"
  }
}
foreach fault $faults {
  puts "sdc: $fault"
}
if {[llength $faults]} {
  error "sdc: the timer's constraints differ from $constraints ([llength $faults] faults)"
}

set references {}
foreach {-> pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [join $output \n]] {
  dict set references $pin 1
}
puts "sdc: reference pins [join [dict keys $references] {, }]"

set channel [open $::env(SDC_OUT) w]
puts $channel "# generated by make views (handoff.mk) with flow/scripts/write_sdc.tcl from $constraints, do not edit"
puts $channel "# the port budgets count from the reference registers that the sign-off helper resolved on this level's routed"
puts $channel "# netlist and parasitics at the $::env(SDC_CORNER) corner, with clocks propagated"
puts $channel [string trim [join $output \n] \n]
close $channel
puts "sdc: wrote $::env(SDC_OUT)"

# port slacks of the project's constraints, which the read-back must find again
source [file join [file dirname [info script]] port_slack.tcl]
set channel [open $::env(SDC_PORTS) w]
puts $channel "kind\tname\tsetup_ps\thold_ps"
puts $channel [format "design\t%s\t%.4f\t%.4f" $design [worst_slack -max] [worst_slack -min]]
dict for {name row} [port_slacks] {
  puts $channel [join [list port $name {*}[lmap slack $row {
    expr {[string is double -strict $slack] ? [format %.4f $slack] : $slack}
  }]] \t]
}
close $channel
puts "sdc: port slacks in $::env(SDC_PORTS)"
