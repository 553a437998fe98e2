.DEFAULT_GOAL := place-tile
.DELETE_ON_ERROR:

# inputs of each level
NETLIST_topaz_tile ?= build/synth/topaz_tile/synth.v
SDC_topaz_tile ?= constraints/topaz_tile.func.sdc
NETLIST_topaz_cluster ?= build/synth/topaz_cluster/synth.v
SDC_topaz_cluster ?= constraints/topaz_cluster.func.sdc
SHIFT_SDC_topaz_tile ?= constraints/topaz_tile.shift.sdc
SHIFT_SDC_topaz_cluster ?= constraints/topaz_cluster.shift.sdc

# the platform sets its own list, so this one goes on the flow's command line
# DFFHQx4 has no scan twin, and the clock gates come from the RTL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# scripts each stage reads
FLOORPLAN_INPUTS_topaz_tile := flow/scripts/tile_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/legal_cells.tcl
MACRO_INPUTS_topaz_tile := flow/scripts/tile_macros.tcl
TAPCELL_INPUTS_topaz_tile := flow/scripts/spare_cells.tcl
PDN_INPUTS_topaz_tile := flow/scripts/tile_pdn.tcl
PLACE_INPUTS_topaz_tile := flow/scripts/global_place_done.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_checks.tcl
REPORT_INPUTS_topaz_tile := flow/scripts/place_report.tcl
ROUTE_INPUTS_topaz_tile := flow/scripts/route_done.tcl flow/scripts/legal_cells.tcl $(SDC_topaz_tile) $(SHIFT_SDC_topaz_tile)
CTS_INPUTS_topaz_tile := flow/scripts/tile_clock.tcl flow/scripts/legal_cells.tcl flow/scripts/clock_util.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_done.tcl flow/scripts/clock_report.tcl flow/scripts/clock_stages.tcl

FLOORPLAN_INPUTS_topaz_cluster := flow/scripts/cluster_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/legal_cells.tcl
MACRO_INPUTS_topaz_cluster := flow/scripts/cluster_tiles.tcl
TAPCELL_INPUTS_topaz_cluster := flow/scripts/spare_cells.tcl
PDN_INPUTS_topaz_cluster := flow/scripts/cluster_pdn.tcl
PLACE_INPUTS_topaz_cluster := flow/scripts/global_place_done.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_checks.tcl
REPORT_INPUTS_topaz_cluster := flow/scripts/place_report.tcl
GRT_INPUTS_topaz_cluster := flow/scripts/cluster_route_layers.tcl flow/scripts/cluster_global_route.tcl tools/trunk_layers.tcl flow/scripts/trunk_parasitics.tcl
ROUTE_INPUTS_topaz_cluster := flow/scripts/route_done.tcl flow/scripts/legal_cells.tcl $(SDC_topaz_cluster) $(SHIFT_SDC_topaz_cluster)
CTS_INPUTS_topaz_cluster := flow/scripts/cluster_clock.tcl flow/scripts/legal_cells.tcl flow/scripts/trunk_parasitics.tcl flow/scripts/clock_util.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_done.tcl flow/scripts/clock_report.tcl flow/scripts/clock_stages.tcl

include tools/flow.mk

# the top is synthesized and laid out against the routed tile's views
TILE_LIB := $(TILE_ABSTRACT)/topaz_tile_slow.lib
include tools/synth.mk
include tools/scan.mk
include tools/eco.mk
include tools/spare_eco.mk
include b1.mk
include tools/eco_b1.mk

TILE_VIEWS := $(TILE_ABSTRACT)/topaz_tile.lef $(foreach corner,slow fast typical,$(TILE_ABSTRACT)/topaz_tile_$(corner).lib)
TILE_GDS := $(FLOW_WORK)/topaz_tile/final.gds
FLAT_DIR := $(FLOW_WORK)/topaz_cluster/flat
CLOCK_POWER := $(FLOW_WORK)/topaz_cluster/report/clock_power.rpt
FLOW_ARGS_topaz_cluster = TILE_ABSTRACT=$(TILE_ABSTRACT) TILE_GDS=$(TILE_GDS)
GDS_INPUTS_topaz_cluster := $(TILE_GDS)
$(call flow_stamps,topaz_cluster)/1_synth.sha: $(TILE_VIEWS)
$(call flow_stamps,topaz_cluster)/4_1_cts.sha: $(FLOW_WORK)/topaz_tile/report/topaz_tile.rpt

$(eval $(call flow_level,topaz_tile))
$(eval $(call flow_level,topaz_cluster))

.PHONY: place-tile place-cluster global-place-tile abstract-tile early check-floorplan check-floorplan-bad pictures clean clean-flow
.PHONY: route-tile route-cluster views-tile gds-tile gds-cluster report-tile report-cluster report-flat report-clock-power routed-pictures
.PHONY: scan-shift scan-shift-selftest layout

place-tile: $(FLOW_WORK)/topaz_tile/placed.def
global-place-tile: $(call flow_results,topaz_tile)/3_3_place_gp.odb
place-cluster: $(FLOW_WORK)/topaz_cluster/placed.def
abstract-tile: $(TILE_VIEWS)

# routed levels, hand-off views of the tile, GDS and reports
route-tile: $(FLOW_WORK)/topaz_tile/final.def
route-cluster: $(FLOW_WORK)/topaz_cluster/final.def
views-tile: $(TILE_VIEWS)
gds-tile: $(FLOW_WORK)/topaz_tile/final.gds
gds-cluster: $(FLOW_WORK)/topaz_cluster/final.gds
report-tile: $(FLOW_WORK)/topaz_tile/report/topaz_tile.rpt
report-cluster: $(FLOW_WORK)/topaz_cluster/report/topaz_cluster.rpt
report-flat: $(FLAT_DIR)/topaz_cluster_flat.rpt
report-clock-power: $(CLOCK_POWER)
layout: gds-tile views-tile report-tile gds-cluster report-cluster report-flat report-clock-power routed-pictures scan-shift

# flat timing of the routed top with the routed tile in each of its places: clock arrival over the
# registers of both levels, and slack, at both corners
FLAT_SLOW_LIBS := $(SYNTH_LIBS) $(MACRO_LIBS)
FLAT_FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS)
$(FLAT_DIR)/topaz_cluster_flat.rpt: $(FLOW_WORK)/topaz_cluster/report/topaz_cluster.rpt $(FLOW_WORK)/topaz_tile/report/topaz_tile.rpt \
  $(FLOW_WORK)/topaz_cluster/final.def $(FLOW_WORK)/topaz_tile/final.def flow/scripts/flat_clock.tcl $(SDC_topaz_cluster)
	@mkdir -p $(@D)
	rm -f $(@D)/topaz_cluster_flat_paths.rpt
	FLAT_DIR=$(@D) FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" FLAT_SDC=$(SDC_topaz_cluster) \
	  FLAT_TILE_NETLIST=$(FLOW_WORK)/topaz_tile/final.v FLAT_TOP_NETLIST=$(FLOW_WORK)/topaz_cluster/final.v \
	  FLAT_TILE_SPEF=$(FLOW_WORK)/topaz_tile/report/topaz_tile.spef FLAT_TOP_SPEF=$(FLOW_WORK)/topaz_cluster/report/topaz_cluster.spef \
	  sta -no_splash -exit flow/scripts/flat_clock.tcl > $(@D)/flat_clock.log 2>&1 || { tail -20 $(@D)/flat_clock.log; exit 1; }

# power of the top's clock network at the typical corner, and its buffers
$(CLOCK_POWER): $(FLOW_WORK)/topaz_cluster/report/topaz_cluster.rpt $(TILE_ABSTRACT)/topaz_tile_typical.lib flow/scripts/clock_power.tcl $(SDC_topaz_cluster)
	POWER_LIBS="$(subst _SS_,_TT_,$(SYNTH_LIBS)) $(MACRO_LIBS) $(TILE_ABSTRACT)/topaz_tile_typical.lib" \
	  POWER_NETLIST=$(FLOW_WORK)/topaz_cluster/final.v POWER_SPEF=$(FLOW_WORK)/topaz_cluster/report/topaz_cluster.spef \
	  POWER_SDC=$(SDC_topaz_cluster) POWER_REPORT=$@.run sta -no_splash -exit flow/scripts/clock_power.tcl > $(@D)/clock_power.log 2>&1 \
	  || { tail -20 $(@D)/clock_power.log; exit 1; }
	mv $@.run $@

# every chain of both routed levels shifts a pattern through, and a cut chain is caught
scan-shift: $(SCAN_WORK)/topaz_tile.log $(SCAN_WORK)/topaz_cluster.log
	@grep -h "^scan shift:" $^
scan-shift-selftest: $(SCAN_WORK)/broken_tile.log
	@echo "scan-shift-selftest: the cut chain is caught"

# constraints and taps of each placed level
early: place-tile place-cluster
	signoff run signoff/topaz_tile.toml --early $(FLOW_WORK)/topaz_tile/placed.def
	signoff run signoff/topaz_cluster.toml --early $(FLOW_WORK)/topaz_cluster/placed.def

# floorplan and scan targets on the placed levels, and once on a floorplan that breaks them
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
check-floorplan: place-tile place-cluster
	python3 flow/check_floorplan.py --level topaz_tile --def $(FLOW_WORK)/topaz_tile/placed.def --lef-dir $(LEF_DIR)
	python3 flow/check_floorplan.py --level topaz_cluster --def $(FLOW_WORK)/topaz_cluster/placed.def --lef-dir $(LEF_DIR) \
	  --lef $(TILE_ABSTRACT)/topaz_tile.lef

check-floorplan-bad:
	@mkdir -p build/check
	! python3 flow/check_floorplan.py --level topaz_tile --def tests/cases/tile_floorplan_bad.def --lef-dir $(LEF_DIR) \
	  > build/check/tile_floorplan_bad.log 2>&1
	grep -q "orientation" build/check/tile_floorplan_bad.log
	grep -q "north edge" build/check/tile_floorplan_bad.log
	@echo "check-floorplan-bad: the broken floorplan is refused"

# placed pictures
pictures: $(FLOW_WORK)/topaz_tile/placed.png $(FLOW_WORK)/topaz_cluster/placed.png

$(FLOW_WORK)/topaz_tile/placed.png: $(FLOW_WORK)/topaz_tile/placed.def flow/scripts/picture.tcl
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(LEF_DIR)/fakeram*.lef)" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl > $@.log 2>&1

$(FLOW_WORK)/topaz_cluster/placed.png: $(FLOW_WORK)/topaz_cluster/placed.def flow/scripts/picture.tcl
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(TILE_ABSTRACT)/topaz_tile.lef" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=3600 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl > $@.log 2>&1

# routed pictures
routed-pictures: $(FLOW_WORK)/topaz_tile/routed.png $(FLOW_WORK)/topaz_cluster/routed.png

$(FLOW_WORK)/topaz_tile/routed.png: $(FLOW_WORK)/topaz_tile/final.def flow/scripts/picture.tcl
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(LEF_DIR)/fakeram*.lef)" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl > $@.log 2>&1

$(FLOW_WORK)/topaz_cluster/routed.png: $(FLOW_WORK)/topaz_cluster/final.def flow/scripts/picture.tcl
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(TILE_ABSTRACT)/topaz_tile.lef" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=3600 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl > $@.log 2>&1

clean: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK) build/check $(SCAN_WORK)
include checks/checks.mk
include tools/xprop.mk
include ci.mk

# hand-off views of both levels and revisions, each read back once
include tools/views.mk
include handoff.mk

# every level from the netlist to GDS, the B0 ECO and the B1 change of both, the hand-off views, the sign-off of each level and revision
# and the project's own checks
.PHONY: signoff
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv, and --release, in a later run, applies the
# release bars against them; the command takes the two only apart
SIGNOFF_ARGS ?=
signoff: layout own-checks eco own-checks-b0 eco-b1 synth-b1 own-checks-b1 views
	signoff run signoff/topaz_tile.toml $(SIGNOFF_ARGS)
	signoff run signoff/topaz_cluster.toml $(SIGNOFF_ARGS)
	signoff run signoff/topaz_tile_b0.toml $(SIGNOFF_ARGS)
	signoff run signoff/topaz_cluster_b0.toml $(SIGNOFF_ARGS)
	signoff run signoff/topaz_tile_b1.toml $(SIGNOFF_ARGS)
	signoff run signoff/topaz_cluster_b1.toml $(SIGNOFF_ARGS)

# small routed pictures for the documents, committed, and the tile's cells with its spare groups highlighted
.PHONY: doc-pictures
doc-pictures: $(FLOW_WORK)/topaz_tile/final.def $(FLOW_WORK)/topaz_cluster/final.def flow/scripts/picture.tcl
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(LEF_DIR)/fakeram*.lef)" \
	  PICTURE_DEF=$(FLOW_WORK)/topaz_tile/final.def PICTURE_PNG=doc/topaz_tile.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/picture.tcl > build/doc_tile_picture.log 2>&1
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(TILE_ABSTRACT)/topaz_tile.lef" \
	  PICTURE_DEF=$(FLOW_WORK)/topaz_cluster/final.def PICTURE_PNG=doc/topaz_cluster.png PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/picture.tcl > build/doc_cluster_picture.log 2>&1
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(LEF_DIR)/fakeram*.lef)" \
	  PICTURE_DEF=$(FLOW_WORK)/topaz_tile/final.def PICTURE_PNG=doc/topaz_tile_spares.png PICTURE_WIDTH=1000 \
	  PICTURE_HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/scripts/picture.tcl > build/doc_tile_spares_picture.log 2>&1
