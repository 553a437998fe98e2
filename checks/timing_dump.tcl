foreach name {DUMP_OUT DUMP_DESIGN DUMP_NETLISTS DUMP_SPEF DUMP_MODES DUMP_CLOCK_MODE DUMP_SLOW_LIBS DUMP_FAST_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing dump: $name is not set"
  }
}
proc need_file {path} {
  if {![file isfile $path]} {
    error "timing dump: missing input $path"
  }
  return $path
}

# corners and libraries
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners libs [list $::env(DUMP_SLOW_LIBS) $::env(DUMP_FAST_LIBS)] {
  foreach lib $libs {
    read_liberty -corner $corner [need_file $lib]
  }
}

# netlists, the top's parasitics, and a copy of the block's parasitics for each instance
foreach netlist $::env(DUMP_NETLISTS) {
  read_verilog [need_file $netlist]
}
link_design $::env(DUMP_DESIGN)
set blocks {}
if {[info exists ::env(DUMP_BLOCK)] && $::env(DUMP_BLOCK) ne ""} {
  set blocks [get_cells -filter "ref_name == $::env(DUMP_BLOCK)"]
  if {![llength $blocks]} {
    error "timing dump: no instance of $::env(DUMP_BLOCK) in $::env(DUMP_DESIGN)"
  }
}
# a read with -corner starts a new set of parasitics for the corner and drops the last one, so
# the blocks' parasitics are added to the corner's set by its name, which is the corner's own
foreach corner $corners {
  read_spef -corner $corner [need_file $::env(DUMP_SPEF)]
  foreach block $blocks {
    read_spef -name $corner -path [get_full_name $block] [need_file $::env(DUMP_BLOCK_SPEF)]
  }
}
set ::clock_tree_built 1

set out [open $::env(DUMP_OUT).part w]
puts $out "dump $::env(DUMP_DESIGN) [join $corners ,]"

# drivers without parasitics in each corner's set, and in the top's own file read alone, which
# tells a driver that the top leaves out from one whose parasitics were lost
proc unannotated {name} {
  with_output_to_variable text [list report_parasitic_annotation -name $name -report_unannotated]
  set counts {}
  set pins {}
  set part ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count part]} {
      lappend counts $count
    } elseif {$part eq "unannotated" && [string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  if {[llength $counts] != 2 || [lindex $counts 0] != [llength $pins]} {
    error "timing dump: unreadable annotation report of $name"
  }
  return [list {*}$counts $pins]
}
foreach corner $corners {
  lassign [unannotated $corner] count partial pins
  puts $out "annotation $corner $count $partial"
  foreach pin $pins {
    puts $out "unannotated $corner $pin"
  }
}
if {[llength $blocks]} {
  read_spef -name top_alone $::env(DUMP_SPEF)
  foreach pin [lindex [unannotated top_alone] 2] {
    puts $out "top_unannotated $pin"
  }
}

# the clock mode is timed last, so that its constraints stay for the clock records
set modes {}
foreach entry $::env(DUMP_MODES) {
  lassign [split $entry =] mode sdc
  if {$mode eq $::env(DUMP_CLOCK_MODE)} {
    set clock_sdc $sdc
  } else {
    lappend modes $mode $sdc
  }
}
if {![info exists clock_sdc]} {
  error "timing dump: the clock mode $::env(DUMP_CLOCK_MODE) is not among DUMP_MODES"
}
lappend modes $::env(DUMP_CLOCK_MODE) $clock_sdc

# the SRAMs have a typical view only, and a level's constraints may not reach them, so the
# 10% derate is set again after every read of the constraints
set typical_only {}
if {[info exists ::env(DUMP_TYPICAL_ONLY)]} {
  set typical_only $::env(DUMP_TYPICAL_ONLY)
}

# worst slack of each mode and corner
foreach {mode sdc} $modes {
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
  foreach cell $typical_only {
    set lib_cells [get_lib_cells */$cell]
    if {![llength $lib_cells]} {
      error "timing dump: no library cell $cell"
    }
    set_timing_derate -early -cell_delay 0.90 $lib_cells
    set_timing_derate -late -cell_delay 1.10 $lib_cells
  }
  foreach corner $corners {
    puts $out [format "slack %s %s %.2f %.2f" $mode $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  flush $out
}

proc rise_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc sink_kind {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return gate
    }
  }
  return register
}

# clock arrival at the source, every sink, and the first cells inside each block
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  set sinks [all_registers -clock $clock_name -clock_pins]
  foreach corner $corners {
    foreach pin $sources {
      set arrival [rise_arrival $pin $corner $clock_name]
      if {![llength $arrival]} {
        error "timing dump: no rising arrival of $clock_name at its source [get_full_name $pin]"
      }
      puts $out [format "source %s %s %s %s %s" $corner $clock_name {*}$arrival [get_full_name $pin]]
    }
    foreach pin $sinks {
      set arrival [rise_arrival $pin $corner $clock_name]
      if {[llength $arrival]} {
        puts $out [format "sink %s %s %s %s %s %s" $corner $clock_name [sink_kind $pin] {*}$arrival [get_full_name $pin]]
      } else {
        puts $out [format "unclocked %s %s %s" $corner $clock_name [get_full_name $pin]]
      }
    }
    foreach block $blocks {
      set inner [get_nets -quiet [get_full_name $block]/$::env(DUMP_BLOCK_CLOCK_PIN)]
      foreach pin [get_pins -quiet -of_objects $inner] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set arrival [rise_arrival $pin $corner $clock_name]
        if {[llength $arrival]} {
          puts $out [format "block_pin %s %s %s %s %s" $corner $clock_name {*}$arrival [get_full_name $pin]]
        }
      }
    }
    flush $out
  }
}

# transition at every pin of the clock network, the later of rise and fall
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
foreach clock [all_clocks] {
  lappend clock_pins {*}[get_property $clock sources]
}
foreach corner $corners {
  foreach pin $clock_pins {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+) v (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
      error "timing dump: unreadable slew at [get_full_name $pin]: $text"
    }
    puts $out [format "clock_slew %s %s %s" $corner [expr {max($rise_late, $fall_late)}] [get_full_name $pin]]
  }
}

puts $out end
close $out
file rename -force $::env(DUMP_OUT).part $::env(DUMP_OUT)
puts "timing dump: $::env(DUMP_OUT)"
