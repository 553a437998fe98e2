export DESIGN_NAME = topaz_cluster
export DESIGN_NICKNAME = topaz_cluster
export PLATFORM = asap7
SCRIPTS = $(DESIGN_DIR)/../scripts

# libraries and corners, with the routed tile's views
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
# the floorplan's repair sizes cells before any stage bars them
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/legal_cells.tcl

# tiles and their keep-outs
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/cluster_tiles.tcl
export MACRO_ROWS_HALO_X = 1.08
# two rows kept free along the tiles leave their pins room to escape into the spine
export MACRO_ROWS_HALO_Y = 2.16
# the register block's region at the spine's west end
export REGISTER_REGION_WIDTH = 60
export REGISTER_REGION_CELLS = u_ahb_slave.* u_cross_hclk.* u_hclk_reset.*

# spare cells, fixed before placement: two groups in the spine beside each tile and four
# at the register block's west end, 16 groups of 1.63 um2 for about 1% of the cell area
export POST_TAPCELL_TCL = $(SCRIPTS)/spare_cells.tcl
export SPARE_TILE_GROUPS = 2
export SPARE_WEST_X = 8 30

# power grid
export PDN_TCL = $(SCRIPTS)/cluster_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# clock nets that reach no register stay on the trunk's layers
export MIN_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(SCRIPTS)/cluster_route_layers.tcl

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_report.tcl

# scan chains, stitched by location after global placement
export SCAN_CHAINS = clk:24-29 hclk:30-31
export SCAN_BLOCK_CHAINS = topaz_tile:4
export SCAN_BAND = 4.32
export SCAN_END_EXCLUDE = *stage1* u_clk_reset.* u_hclk_reset.*

# clock trunk to the tile columns, then repair at both corners against the built tree
export PRE_CTS_TCL = $(SCRIPTS)/cluster_clock.tcl
export POST_CTS_TCL = $(SCRIPTS)/clock_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_HOLD_MARGIN = 0
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# trunk buffers up to 120 um apart on the west edge and along the spine, each outer line's driver
# 50 um out from the hub and the line beyond it in one stage of up to 200 um; the sign-off's
# extraction reads the trunk's wire at about 12 ohm per um, and with a step of 200 um the west edge
# was one stage of 153 um, from the root buffer at the clk pin to the spine, whose slew read 82.8 ps
# at clock_west_1/A at SS, over the 80 ps clock limit, where the spine's and the lines' stages of
# 144 um read 68.8 to 71.3 ps; the west edge's plan is 141 um, the legalizer having moved its last
# buffer 12 um, and 120 um gives both it and the spine a stage more
export CLOCK_REPEATER_STEP = 120
export CLOCK_LINE_STEP = 200
export CLOCK_LINE_OFFSET = 50
export CLOCK_TREE_DISTANCE = 60
export TILE_CLOCK_VIEW = $(TILE_ABSTRACT)/topaz_tile_slow.lib
export TILE_CLOCK_REPORT = $(TILE_ABSTRACT)/../report/clock_tree.rpt
# the trunk's wire per um of distance between its pins, escapes included, as extraction gives it
# on the routed trunk: ohms and fF along x (M6), then along y (M7)
export CLOCK_TRUNK_WIRE = 4.3 0.25 4.5 0.24

# routing: setup alone at global route, whose estimates move the clock by tens of picoseconds,
# and hold with its margin on the extracted wires after detailed routing
export HOLD_SLACK_MARGIN = -1000
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/cluster_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/route_done.tcl
export ROUTE_HOLD_MARGIN = 10

# final report and GDS, with the routed tile's own GDS merged in
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/upper_layer_rc.tcl
export ADDITIONAL_GDS = $(TILE_GDS)
