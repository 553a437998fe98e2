.DEFAULT_GOAL := place-tile
.DELETE_ON_ERROR:

# inputs of each level
NETLIST_topaz_tile ?= build/synth/topaz_tile/synth.v
SDC_topaz_tile ?= constraints/topaz_tile.func.sdc
NETLIST_topaz_cluster ?= build/synth/topaz_cluster/synth.v
SDC_topaz_cluster ?= constraints/topaz_cluster.func.sdc

# the platform sets its own list, so this one goes on the flow's command line
# DFFHQx4 has no scan twin, and the clock gates come from the RTL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# scripts each stage reads
FLOORPLAN_INPUTS_topaz_tile := flow/scripts/tile_pins.tcl flow/scripts/scan_swap.tcl
MACRO_INPUTS_topaz_tile := flow/scripts/tile_macros.tcl
PDN_INPUTS_topaz_tile := flow/scripts/tile_pdn.tcl
PLACE_INPUTS_topaz_tile := flow/scripts/place_checks.tcl
REPORT_INPUTS_topaz_tile := flow/scripts/place_report.tcl

FLOORPLAN_INPUTS_topaz_cluster := flow/scripts/cluster_pins.tcl flow/scripts/scan_swap.tcl
MACRO_INPUTS_topaz_cluster := flow/scripts/cluster_tiles.tcl
PDN_INPUTS_topaz_cluster := flow/scripts/cluster_pdn.tcl
PLACE_INPUTS_topaz_cluster := flow/scripts/place_checks.tcl
REPORT_INPUTS_topaz_cluster := flow/scripts/place_report.tcl

include tools/flow.mk

# the top is synthesized and placed against the placed tile's abstract
TILE_LIB := $(TILE_ABSTRACT)/topaz_tile_slow.lib
include tools/synth.mk

TILE_VIEWS := $(TILE_ABSTRACT)/topaz_tile.lef $(TILE_ABSTRACT)/topaz_tile_slow.lib $(TILE_ABSTRACT)/topaz_tile_fast.lib
FLOW_ARGS_topaz_cluster = TILE_ABSTRACT=$(TILE_ABSTRACT)
$(call flow_stamps,topaz_cluster)/1_synth.sha: $(TILE_VIEWS)

$(eval $(call flow_level,topaz_tile))
$(eval $(call flow_level,topaz_cluster))

.PHONY: place-tile place-cluster global-place-tile abstract-tile early check-floorplan check-floorplan-bad pictures clean clean-flow

place-tile: $(FLOW_WORK)/topaz_tile/placed.def
global-place-tile: $(call flow_results,topaz_tile)/3_3_place_gp.odb
place-cluster: $(FLOW_WORK)/topaz_cluster/placed.def
abstract-tile: $(TILE_VIEWS)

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

clean: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK) build/check
