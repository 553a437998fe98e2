read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]

# hand-off views come from a routed database only
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "views: $::env(VIEW_DB) has no routed signal wires"
}

# the kit has one extraction rule set, so this one file serves every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/$design.spef

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_DIR)/$design.v
