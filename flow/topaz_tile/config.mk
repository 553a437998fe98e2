export DESIGN_NAME = topaz_tile
export DESIGN_NICKNAME = topaz_tile
export PLATFORM = asap7
SCRIPTS = $(DESIGN_DIR)/../scripts

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(LIB_DIR)/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the core of 22,126 um2 holds the SRAMs (7,022 um2) and about 4,930 um2 of routed cells
# at 54%, and a die width in steps of 0.432 um keeps the pins on the top's tracks
export DIE_AREA = 0 0 181.872 125.28
export CORE_AREA = 1.08 1.08 180.792 124.2
export FOOTPRINT_TCL = $(SCRIPTS)/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
# the floorplan's repair sizes cells before any stage bars them
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/legal_cells.tcl

# macros and their keep-outs
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/tile_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# spare cells, fixed before placement, 28 groups of 1.63 um2 for about 1% of the cell area
export POST_TAPCELL_TCL = $(SCRIPTS)/spare_cells.tcl
export SPARE_GROUPS = 28

# power grid
export PDN_TCL = $(SCRIPTS)/tile_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# clock nets that reach no register stay on the trunk's layers
export MIN_CLK_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_report.tcl

# scan chains, stitched by location after global placement
export SCAN_CHAINS = clk:0-3
export SCAN_BAND = 4.32
export SCAN_END_EXCLUDE = *stage1* u_clk_reset.* u_hclk_reset.*

# clock tree, then repair at both corners against the built tree
export PRE_CTS_TCL = $(SCRIPTS)/tile_clock.tcl
export POST_CTS_TCL = $(SCRIPTS)/clock_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_HOLD_MARGIN = 0
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_REGIONS = 3
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export SRAM_CLOCK_LEAD = 60

# routing: setup alone at global route, whose estimates move the clock by tens of picoseconds,
# and hold with its margin on the extracted wires after detailed routing
export HOLD_SLACK_MARGIN = -1000
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/route_done.tcl
export ROUTE_HOLD_MARGIN = 10
