# the stock flow of $(FLOW_HOME) run with laypnr as its OPENROAD_EXE
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE := /usr/local/bin/laypnr
FLOW_CORES ?= 8
FLOW_WORK ?= build/flow

flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base
flow_logs = $(FLOW_WORK)/$(1)/logs/asap7/$(1)/base
flow_reports = $(FLOW_WORK)/$(1)/reports/asap7/$(1)/base
flow_stamps = $(FLOW_WORK)/$(1)/stamps

# the netlist comes from synthesis, so the flow's own synthesis steps are marked done with -o
flow_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK)/$(1) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) LEVEL_SDC=$(SDC_$(1)) LEVEL_SHIFT_SDC=$(SHIFT_SDC_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS_$(1)) \
  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

pnr_script = $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES)

# a stamp changes only when the content of its inputs does
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage of level $(1) named $(2), reading $(3) and its own inputs $(4), with further steps $(5)
define flow_stage
$(call flow_stamps,$(1))/$(2).sha: $(3) $(4) flow/$(1)/config.mk
	$$(content_stamp)

$(call flow_results,$(1))/$(2).odb: $(call flow_stamps,$(1))/$(2).sha
	$$(call flow_call,$(1)) do-$(2) $(5)
	VIEW_DB=$$@ VIEW_DEF=$$(@:.odb=.def) $$(pnr_script) flow/scripts/write_views.tcl > $$(@:.odb=.def.log)
endef

# one level from netlist to placement, $(1) naming it
define flow_level
$(call flow_stamps,$(1))/1_synth.sha: $(NETLIST_$(1)) $(SDC_$(1)) flow/$(1)/config.mk
	$$(content_stamp)

$(call flow_results,$(1))/1_synth.odb: $(call flow_stamps,$(1))/1_synth.sha
	@mkdir -p $$(@D)
	cp $(NETLIST_$(1)) $$(@D)/1_2_yosys.v
	cp $(SDC_$(1)) $$(@D)/1_2_yosys.sdc
	$$(call flow_call,$(1)) do-1_synth
	@! grep -E '\[WARNING STA-(0349|0351|0354|0361|0363|0366|0440|047[0-9])\]' $(call flow_logs,$(1))/1_synth.log \
	  || { echo "$(1): a constraint matches nothing or the wrong object"; exit 1; }

$(eval $(call flow_stage,$(1),2_1_floorplan,$(call flow_results,$(1))/1_synth.odb,$(FLOORPLAN_INPUTS_$(1))))
$(eval $(call flow_stage,$(1),2_2_floorplan_macro,$(call flow_results,$(1))/2_1_floorplan.odb,$(MACRO_INPUTS_$(1))))
$(eval $(call flow_stage,$(1),2_3_floorplan_tapcell,$(call flow_results,$(1))/2_2_floorplan_macro.odb,$(TAPCELL_INPUTS_$(1))))
$(eval $(call flow_stage,$(1),2_4_floorplan_pdn,$(call flow_results,$(1))/2_3_floorplan_tapcell.odb,$(PDN_INPUTS_$(1)),do-2_floorplan do-2_floorplan.sdc))
$(eval $(call flow_stage,$(1),3_1_place_gp_skip_io,$(call flow_results,$(1))/2_4_floorplan_pdn.odb,))
$(eval $(call flow_stage,$(1),3_2_place_iop,$(call flow_results,$(1))/3_1_place_gp_skip_io.odb,))
$(eval $(call flow_stage,$(1),3_3_place_gp,$(call flow_results,$(1))/3_2_place_iop.odb,$(PLACE_INPUTS_$(1))))
$(eval $(call flow_stage,$(1),3_4_place_resized,$(call flow_results,$(1))/3_3_place_gp.odb,))
$(eval $(call flow_stage,$(1),3_5_place_dp,$(call flow_results,$(1))/3_4_place_resized.odb,$(REPORT_INPUTS_$(1)),do-3_place do-3_place.sdc))

$(eval $(call flow_stage,$(1),4_1_cts,$(call flow_results,$(1))/3_5_place_dp.odb,$(CTS_INPUTS_$(1)) $(SDC_$(1)) $(SHIFT_SDC_$(1)),do-4_cts))
$(eval $(call flow_stage,$(1),5_1_grt,$(call flow_results,$(1))/4_1_cts.odb,$(GRT_INPUTS_$(1))))
$(eval $(call flow_stage,$(1),5_2_route,$(call flow_results,$(1))/5_1_grt.odb,$(ROUTE_INPUTS_$(1))))
$(eval $(call flow_stage,$(1),5_3_fillcell,$(call flow_results,$(1))/5_2_route.odb,,do-5_route do-5_route.sdc))
$(eval $(call flow_stage,$(1),6_1_fill,$(call flow_results,$(1))/5_3_fillcell.odb,,do-6_1_fill.sdc do-6_final.sdc))

$(FLOW_WORK)/$(1)/placed.def: $(call flow_results,$(1))/3_5_place_dp.odb
	VIEW_DB=$$< VIEW_DEF=$$@ VIEW_VERILOG=$(FLOW_WORK)/$(1)/placed.v $$(pnr_script) flow/scripts/write_views.tcl > $$@.log
	cp $(call flow_reports,$(1))/3_place_timing.rpt $(FLOW_WORK)/$(1)/placed_timing.rpt

# the stock final step writes 6_final.odb, .def, .v and .spef
$(call flow_stamps,$(1))/6_report.sha: $(call flow_results,$(1))/6_1_fill.odb $(FINAL_INPUTS_$(1)) flow/$(1)/config.mk
	$$(content_stamp)

$(call flow_results,$(1))/6_final.odb: $(call flow_stamps,$(1))/6_report.sha
	$$(call flow_call,$(1)) do-6_report

$(FLOW_WORK)/$(1)/final.def: $(call flow_results,$(1))/6_final.odb
	cp $(call flow_results,$(1))/6_final.def $$@
	cp $(call flow_results,$(1))/6_final.v $(FLOW_WORK)/$(1)/final.v

# timing at both corners with extracted parasitics, clock tree, area shares, violations and run times
$(FLOW_WORK)/$(1)/report/$(1).rpt: $(call flow_results,$(1))/6_final.odb flow/scripts/level_report.tcl flow/scripts/clock_report.tcl flow/scripts/clock_stages.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1))
	@mkdir -p $$(@D)
	rm -f $$(@D)/*_paths_*.rpt
	$$(call flow_call,$(1)) run RUN_SCRIPT=flow/scripts/level_report.tcl RUN_LOG_NAME_STEM=level_report \
	  REPORT_DB=$$< REPORT_DIR=$$(@D) > $$(@D)/level_report.log 2>&1 || { tail -20 $$(@D)/level_report.log; exit 1; }

# GDS merged by KLayout with the cells' and blocks' own GDS
# the writer puts the time of writing into every library and structure header, so the dates are
# set to zero to give two builds of one commit the same bytes
$(FLOW_WORK)/$(1)/final.gds: $(FLOW_WORK)/$(1)/final.def $(GDS_INPUTS_$(1)) flow/gds_dates.py
	$$(call flow_call,$(1)) do-gds > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	python3 flow/gds_dates.py $(call flow_results,$(1))/6_1_merged.gds $(call flow_results,$(1))/6_final.gds
	cp $(call flow_results,$(1))/6_final.gds $$@
endef

# views of the routed tile for the top: LEF, Liberty of each corner, netlist, SPEF and constraints
# each corner is written in a session of its own, since with both loaded the fast view takes the
# slow clock-to-output, and the SDC loses set_driving_cell, which would count into every arc
TILE_ABSTRACT := $(FLOW_WORK)/topaz_tile/abstract
TILE_ABSTRACT_DB ?= $(call flow_results,topaz_tile)/6_final.odb
$(TILE_ABSTRACT)/topaz_tile_%.lib: $(TILE_ABSTRACT_DB) $(SDC_topaz_tile) flow/scripts/tile_abstract.tcl
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_topaz_tile) > $(@D)/topaz_tile_$*_views.sdc
	$(call flow_call,topaz_tile) run RUN_SCRIPT=flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_DB=$< ABSTRACT_SDC=$(@D)/topaz_tile_$*_views.sdc ABSTRACT_DIR=$(@D) > $(@D)/abstract_$*.log 2>&1 \
	  || { tail -20 $(@D)/abstract_$*.log; exit 1; }

$(TILE_ABSTRACT)/topaz_tile.lef: $(TILE_ABSTRACT)/topaz_tile_slow.lib
