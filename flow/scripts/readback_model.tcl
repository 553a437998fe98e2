set design $::env(READBACK_DESIGN)
set model $::env(READBACK_MODEL)

# abstract and timing model
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "readback: $::env(READBACK_LEF) has no macro $design"
}
puts [format "readback: LEF %s, macro %s, class %s, outline %.3f x %.3f um" $::env(READBACK_LEF) $design \
  [$master getType] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_liberty $model
set cell [sta::find_liberty_cell $design]
if {$cell eq "NULL"} {
  error "readback: $model has no cell $design"
}
puts "readback: Liberty $model, library [get_name [$cell liberty_library]], cell $design"

# pins of the abstract against the model, by name and direction
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set model_pins {}
set model_supplies {}
set buses {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  if {[$port is_pwr_gnd]} {
    lappend model_supplies $name
    continue
  }
  set direction [get_property [get_lib_pins $design/$design/$name] direction]
  if {[$port is_bus]} {
    set bits [lmap bit [get_lib_pins $design/$design/$name\[*\]] {get_name $bit}]
    dict set buses $name [list $direction [lindex $bits 0] [lindex $bits end]]
    foreach bit $bits {
      dict set model_pins $bit $direction
    }
    continue
  }
  dict set model_pins $name $direction
}
$ports finish
set mismatches {}
dict for {name direction} $lef_pins {
  if {![dict exists $model_pins $name]} {
    lappend mismatches "$name ($direction) is in the LEF only"
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend mismatches "$name is $direction in the LEF and [dict get $model_pins $name] in the model"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $lef_pins $name]} {
    lappend mismatches "$name ($direction) is in the model only"
  }
}
if {[lsort $lef_supplies] ne [lsort $model_supplies]} {
  lappend mismatches "supply pins [lsort $lef_supplies] in the LEF, [lsort $model_supplies] in the model"
}
foreach mismatch $mismatches {
  puts "readback: mismatch: $mismatch"
}
if {[llength $mismatches]} {
  error "readback: the LEF and the model of $design differ in [llength $mismatches] pins"
}
puts "readback: [dict size $lef_pins] signal pins and supplies [lsort $lef_supplies] agree in the LEF and the model"

# a wrapper with the block as its one cell and the block's pins as its ports
set wrapper ${design}_wrapper
set channel [open $::env(READBACK_WRAPPER) w]
set names [concat [dict keys $buses] [lmap name [dict keys $model_pins] {
  if {[string first {[} $name] >= 0} continue
  set name
}]]
puts $channel "module $wrapper ([join $names {, }]);"
foreach name $names {
  if {[dict exists $buses $name]} {
    lassign [dict get $buses $name] direction first last
    regexp {\[(\d+)\]$} $first -> first
    regexp {\[(\d+)\]$} $last -> last
    puts $channel "  $direction \[$first:$last\] $name;"
  } else {
    puts $channel "  [dict get $model_pins $name] $name;"
  }
}
puts $channel "  $design u_$design ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $::env(READBACK_WRAPPER)
link_design $wrapper

# the handed-over constraints at the wrapper's ports, which are the block's own
read_sdc $::env(READBACK_SDC)
puts "readback: SDC $::env(READBACK_SDC), clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# insertion delay of each clock from the model, at the transition that the SDC's driving cell gives
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 1]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} \
    $text -> internal_min internal_max min max]} {
    puts $text
    error "readback: the model gives $clock no insertion delay"
  }
  puts [format "readback: clock %s insertion in the model %.1f to %.1f ps, at the pin with its driver %.1f to %.1f ps" \
    $clock $internal_min $internal_max $min $max]
}

source [file join [file dirname [info script]] port_slack.tcl]
if {![report_port_slack]} {
  error "readback: the model times no port of $design"
}
