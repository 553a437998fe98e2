source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the SoC adds the source latency of its own tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(VIEW_LIB)
