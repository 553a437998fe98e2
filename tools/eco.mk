# revision B0: an ECO on the routed A0 databases of both levels, with the B0 constraints
B0_SDC_topaz_tile := constraints/topaz_tile_b0.func.sdc
B0_SHIFT_SDC_topaz_tile := constraints/topaz_tile_b0.shift.sdc
B0_SDC_topaz_cluster := constraints/topaz_cluster_b0.func.sdc
B0_SHIFT_SDC_topaz_cluster := constraints/topaz_cluster_b0.shift.sdc
ECO_HOLD_MARGIN ?= 5
# the sign-off's extraction reads the ECO's buffered long nets up to 18% slower than the router's,
# so transition is repaired to 80 ps in the router's reading
ECO_SLEW_MARGIN ?= 20

b0_work = $(FLOW_WORK)/$(1)_b0
b0_results = $(call b0_work,$(1))/results/asap7/$(1)/base

# the B0 top reads the B0 tile's views and GDS
B0_TILE_ABSTRACT := $(call b0_work,topaz_tile)/abstract
B0_TILE_GDS := $(call b0_work,topaz_tile)/final.gds
B0_FLOW_ARGS_topaz_cluster = TILE_ABSTRACT=$(B0_TILE_ABSTRACT) TILE_GDS=$(B0_TILE_GDS)
B0_TILE_VIEWS := $(B0_TILE_ABSTRACT)/topaz_tile.lef $(foreach corner,slow fast typical,$(B0_TILE_ABSTRACT)/topaz_tile_$(corner).lib)

b0_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(call b0_work,$(1)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST_$(1)) SDC_FILE=$(B0_SDC_$(1)) LEVEL_SDC=$(B0_SDC_$(1)) LEVEL_SHIFT_SDC=$(B0_SHIFT_SDC_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(B0_FLOW_ARGS_$(1)) \
  -o $(call b0_results,$(1))/1_2_yosys.v -o $(call b0_results,$(1))/1_2_yosys.sdc

# ECO, final report, netlist, timing report and GDS of level $(1), with $(2) the files its ECO also reads
define b0_level
$(call b0_results,$(1))/6_1_fill.odb: $(call flow_results,$(1))/6_final.odb flow/scripts/eco_b0.tcl tools/eco.mk \
  $(B0_SDC_$(1)) $(B0_SHIFT_SDC_$(1)) $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(2)
	@mkdir -p $$(@D) $(call b0_work,$(1))/eco
	$$(call b0_call,$(1)) run RUN_SCRIPT=flow/scripts/eco_b0.tcl RUN_LOG_NAME_STEM=eco_b0 \
	  ECO_START=$$< ECO_DIR=$(call b0_work,$(1))/eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  > $(call b0_work,$(1))/eco/eco_b0.log 2>&1 || { tail -30 $(call b0_work,$(1))/eco/eco_b0.log; exit 1; }
	@grep "^eco:" $(call b0_work,$(1))/eco/eco_b0.log

$(call b0_results,$(1))/6_final.odb: $(call b0_results,$(1))/6_1_fill.odb
	$$(call b0_call,$(1)) do-6_report

$(call b0_work,$(1))/final.def: $(call b0_results,$(1))/6_final.odb
	cp $(call b0_results,$(1))/6_final.def $$@
	cp $(call b0_results,$(1))/6_final.v $(call b0_work,$(1))/final.v

$(call b0_work,$(1))/report/$(1).rpt: $(call b0_results,$(1))/6_final.odb flow/scripts/level_report.tcl flow/scripts/clock_report.tcl flow/scripts/clock_stages.tcl \
  $(B0_SDC_$(1)) $(B0_SHIFT_SDC_$(1))
	@mkdir -p $$(@D)
	rm -f $$(@D)/*_paths_*.rpt
	$$(call b0_call,$(1)) run RUN_SCRIPT=flow/scripts/level_report.tcl RUN_LOG_NAME_STEM=level_report \
	  REPORT_DB=$$< REPORT_DIR=$$(@D) > $$(@D)/level_report.log 2>&1 || { tail -20 $$(@D)/level_report.log; exit 1; }

# dates set to zero as for A0
$(call b0_work,$(1))/final.gds: $(call b0_work,$(1))/final.def $(2) flow/gds_dates.py
	$$(call b0_call,$(1)) do-gds > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	python3 flow/gds_dates.py $(call b0_results,$(1))/6_1_merged.gds $(call b0_results,$(1))/6_final.gds
	cp $(call b0_results,$(1))/6_final.gds $$@
endef

$(eval $(call b0_level,topaz_tile,))
$(eval $(call b0_level,topaz_cluster,$(B0_TILE_VIEWS) $(B0_TILE_GDS)))

# the B0 tile's views, each corner in a session of its own and without set_driving_cell, as for A0
$(B0_TILE_ABSTRACT)/topaz_tile_%.lib: $(call b0_results,topaz_tile)/6_final.odb $(SDC_topaz_tile) $(B0_SDC_topaz_tile) \
  flow/scripts/tile_abstract.tcl
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_topaz_tile) > $(@D)/topaz_tile_$*_views.sdc
	grep -v "^source" $(B0_SDC_topaz_tile) >> $(@D)/topaz_tile_$*_views.sdc
	$(call b0_call,topaz_tile) run RUN_SCRIPT=flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_DB=$< ABSTRACT_SDC=$(@D)/topaz_tile_$*_views.sdc ABSTRACT_DIR=$(@D) > $(@D)/abstract_$*.log 2>&1 \
	  || { tail -20 $(@D)/abstract_$*.log; exit 1; }

$(B0_TILE_ABSTRACT)/topaz_tile.lef: $(B0_TILE_ABSTRACT)/topaz_tile_slow.lib

.PHONY: eco-tile eco-cluster eco
eco-tile: $(call b0_work,topaz_tile)/final.gds $(call b0_work,topaz_tile)/report/topaz_tile.rpt $(B0_TILE_VIEWS)
eco-cluster: $(call b0_work,topaz_cluster)/final.gds $(call b0_work,topaz_cluster)/report/topaz_cluster.rpt
eco: eco-tile eco-cluster
