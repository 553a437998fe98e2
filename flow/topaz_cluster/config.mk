export DESIGN_NAME = topaz_cluster
export DESIGN_NICKNAME = topaz_cluster
export PLATFORM = asap7
SCRIPTS = $(DESIGN_DIR)/../scripts

# libraries and corners, with the placed tile's abstract
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/topaz_tile.lef
export ADDITIONAL_LIBS = $(TILE_ABSTRACT)/topaz_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/topaz_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/topaz_tile_fast.lib

# floorplan
# across are three tiles of 181.872 um, two channels of 11.664 um and margins of 4.752 um,
# and up are two tiles of 125.28 um, the spine of 28.08 um and margins of 4.32 um
export DIE_AREA = 0 0 578.448 287.28
export CORE_AREA = 1.08 1.08 577.368 286.2
export TILE_CHANNEL = 11.664
export SPINE_HEIGHT = 28.08
export FOOTPRINT_TCL = $(SCRIPTS)/cluster_pins.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl

# tiles and their keep-outs
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/cluster_tiles.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(SCRIPTS)/cluster_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_report.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/upper_layer_rc.tcl
