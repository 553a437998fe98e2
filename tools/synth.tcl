set top ""
set out ""
set threads 4
set libs {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top { set argv [lassign $argv top] }
        -out { set argv [lassign $argv out] }
        -threads { set argv [lassign $argv threads] }
        -lib { set argv [lassign $argv lib]; lappend libs $lib }
        default { lappend sources $word }
    }
}
if {$top eq "" || $out eq "" || ![llength $libs] || ![llength $sources]} {
    error "usage: tools/synth.tcl -top TOP -out DIR \[-threads N\] -lib LIB.. SOURCES"
}
file mkdir $out
set_thread_count $threads

# the first library sets the units (ps, fF), so the macros' views in ns come last
read_liberty $libs

# DFFHQx4 has no scan twin, scan flip-flops come in at the scan swap, and the
# fractional sizes crowd the pin tracks
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# the tile is hardened on its own and stays an instance at the top
if {$top eq "topaz_cluster"} {
    read_rtl -top $top -blackbox topaz_tile $sources
} else {
    read_rtl -top $top $sources
    set_reset_inputs rst_n
}

# every register of the RTL keeps its name and polarity, so that the layout
# netlist can be proved register by register against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
report_check_types > $out/design_rules.rpt
report_self_check > $out/self_check.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
