read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)
if {[info exists ::env(VIEW_VERILOG)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_VERILOG)
}
