set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# each plain flip-flop becomes the mux-scan flip-flop of the same drive and threshold
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [string match ICG* $name] || [string match SDFH* $name]} continue
  if {[$master getType] ne "CORE"} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive threshold]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$threshold in the libraries"
  }

  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # until the chains are stitched each flip-flop shifts its own output back in,
  # which keeps SI driven without a tie cell per flip-flop
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${instance_name}_scan_hold]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

if {[llength $refused]} {
  error "scan swap: flip-flops without a scan twin: [lrange $refused 0 9]"
}
puts "scan swap: $swapped flip-flops now mux-scan"
