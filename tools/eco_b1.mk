# revision B1: a metal-only change of the routed B0 databases of both levels with spare cells
b1_work = $(FLOW_WORK)/$(1)_b1
b1_results = $(call b1_work,$(1))/results/asap7/$(1)/base
B1_CORES ?= 4

# the B1 top reads the B1 tile's views and GDS
B1_TILE_ABSTRACT := $(call b1_work,topaz_tile)/abstract
B1_TILE_GDS := $(call b1_work,topaz_tile)/final.gds
B1_FLOW_ARGS_topaz_cluster = TILE_ABSTRACT=$(B1_TILE_ABSTRACT) TILE_GDS=$(B1_TILE_GDS)
B1_TILE_VIEWS := $(B1_TILE_ABSTRACT)/topaz_tile.lef $(foreach corner,slow fast typical,$(B1_TILE_ABSTRACT)/topaz_tile_$(corner).lib)
B1_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/*SS*

b1_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(call b1_work,$(1)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(B1_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST_$(1)) SDC_FILE=$(B0_SDC_$(1)) LEVEL_SDC=$(B0_SDC_$(1)) LEVEL_SHIFT_SDC=$(B0_SHIFT_SDC_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(B1_FLOW_ARGS_$(1)) \
  -o $(call b1_results,$(1))/1_2_yosys.v -o $(call b1_results,$(1))/1_2_yosys.sdc

# nets by function, the change with spares, routing of the changed nets, report, netlist, GDS of level $(1)
define b1_level
$(call b1_work,$(1))/eco/nets.json: $(call b0_work,$(1))/final.def flow/scripts/eco_nets.py flow/$(1)/eco_b1.targets
	@mkdir -p $$(@D)
	python3 flow/scripts/eco_nets.py --netlist $(call b0_work,$(1))/final.v --liberty '$(B1_LIBERTY)' \
	  --targets flow/$(1)/eco_b1.targets --out $$@.run --tcl $$(@D)/nets.tcl > $$(@D)/nets.log
	mv $$@.run $$@

$(call b1_results,$(1))/6_final.odb: $(call b0_results,$(1))/6_final.odb $(call b1_work,$(1))/eco/nets.json \
  flow/scripts/eco_b1.tcl flow/$(1)/eco_b1.tcl tools/eco_b1.mk $(2)
	@mkdir -p $$(@D) $(call b1_work,$(1))/eco
	$$(call b1_call,$(1)) run RUN_SCRIPT=flow/scripts/eco_b1.tcl RUN_LOG_NAME_STEM=eco_b1 \
	  ECO_START=$$< ECO_DIR=$(call b1_work,$(1))/eco ECO_NETS=$(call b1_work,$(1))/eco/nets.tcl \
	  ECO_CHANGE=flow/$(1)/eco_b1.tcl > $(call b1_work,$(1))/eco/eco_b1.log 2>&1 \
	  || { tail -30 $(call b1_work,$(1))/eco/eco_b1.log; exit 1; }
	@grep "^eco b1:" $(call b1_work,$(1))/eco/eco_b1.log

$(call b1_work,$(1))/final.def: $(call b1_results,$(1))/6_final.odb
	cp $(call b1_results,$(1))/6_final.def $$@
	cp $(call b1_results,$(1))/6_final.v $(call b1_work,$(1))/final.v

$(call b1_work,$(1))/report/$(1).rpt: $(call b1_results,$(1))/6_final.odb flow/scripts/level_report.tcl flow/scripts/clock_report.tcl \
  flow/scripts/clock_stages.tcl $(B0_SDC_$(1)) $(B0_SHIFT_SDC_$(1))
	@mkdir -p $$(@D)
	rm -f $$(@D)/*_paths_*.rpt
	$$(call b1_call,$(1)) run RUN_SCRIPT=flow/scripts/level_report.tcl RUN_LOG_NAME_STEM=level_report \
	  REPORT_DB=$$< REPORT_DIR=$$(@D) > $$(@D)/level_report.log 2>&1 || { tail -20 $$(@D)/level_report.log; exit 1; }

# the flow's GDS merge with dates set to zero, as for A0 and B0
$(call b1_work,$(1))/final.gds: $(call b1_work,$(1))/final.def $(2) flow/gds_dates.py
	$$(call b1_call,$(1)) do-gds > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	python3 flow/gds_dates.py $(call b1_results,$(1))/6_1_merged.gds $(call b1_results,$(1))/6_final.gds
	cp $(call b1_results,$(1))/6_final.gds $$@
endef

$(eval $(call b1_level,topaz_tile,))
$(eval $(call b1_level,topaz_cluster,$(B1_TILE_VIEWS) $(B1_TILE_GDS)))

# the B1 tile's views, each corner in a session of its own and without set_driving_cell, as for B0
$(B1_TILE_ABSTRACT)/topaz_tile_%.lib: $(call b1_results,topaz_tile)/6_final.odb $(SDC_topaz_tile) $(B0_SDC_topaz_tile) \
  flow/scripts/tile_abstract.tcl
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_topaz_tile) > $(@D)/topaz_tile_$*_views.sdc
	grep -v "^source" $(B0_SDC_topaz_tile) >> $(@D)/topaz_tile_$*_views.sdc
	$(call b1_call,topaz_tile) run RUN_SCRIPT=flow/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_DB=$< ABSTRACT_SDC=$(@D)/topaz_tile_$*_views.sdc ABSTRACT_DIR=$(@D) > $(@D)/abstract_$*.log 2>&1 \
	  || { tail -20 $(@D)/abstract_$*.log; exit 1; }

$(B1_TILE_ABSTRACT)/topaz_tile.lef: $(B1_TILE_ABSTRACT)/topaz_tile_slow.lib

.PHONY: eco-b1-tile eco-b1-cluster eco-b1
eco-b1-tile: $(call b1_work,topaz_tile)/final.gds $(call b1_work,topaz_tile)/report/topaz_tile.rpt $(B1_TILE_VIEWS)
eco-b1-cluster: $(call b1_work,topaz_cluster)/final.gds $(call b1_work,topaz_cluster)/report/topaz_cluster.rpt
eco-b1: eco-b1-tile eco-b1-cluster

# the patched RTL synthesized as A0's, the reference of each B1 netlist
build/eco-b1/synth/topaz_tile/synth.v: tools/synth.tcl constraints/topaz_tile.func.sdc $(B1_RTL_FILES)
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl -top topaz_tile -out $(@D) -threads $(SYNTH_THREADS) \
	  $(addprefix -lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) $(B1_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

build/eco-b1/synth/topaz_cluster/synth.v: tools/synth.tcl constraints/topaz_cluster.func.sdc $(B1_RTL_FILES) $(B1_TILE_ABSTRACT)/topaz_tile_slow.lib
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl -top topaz_cluster -out $(@D) -threads $(SYNTH_THREADS) \
	  $(addprefix -lib ,$(SYNTH_LIBS) $(MACRO_LIBS) $(B1_TILE_ABSTRACT)/topaz_tile_slow.lib) $(B1_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

.PHONY: synth-b1
synth-b1: build/eco-b1/synth/topaz_tile/synth.v build/eco-b1/synth/topaz_cluster/synth.v

# the B1 change measured beside B0 on the router's extraction, from the ECO's tables and log; B1_REPORT_FLOW
# may name another build's flow folder, whose databases are then read and never made
B1_REPORT_DIR ?= build/eco-b1/report
B1_REPORT_FLOW ?= $(FLOW_WORK)
B1_REPORT_CORES ?= 3
b1_report_db = $(B1_REPORT_FLOW)/$(1)_$(2)/results/asap7/$(1)/base/6_final.odb

# the top reads the tile's views of its own revision, and its configuration leaves out the typical corner
b1_report_views_topaz_cluster = $(foreach corner,slow fast typical,$(B1_REPORT_FLOW)/topaz_tile_$(1)/abstract/topaz_tile_$(corner).lib)
b1_report_args_topaz_cluster = TILE_ABSTRACT=$(B1_REPORT_FLOW)/topaz_tile_$(1)/abstract \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(B1_REPORT_FLOW)/topaz_tile_$(1)/abstract/topaz_tile_typical.lib'

# level $(1) at revision $(2), in a work folder of its own
b1_report_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(B1_REPORT_DIR)/work/$(1)_$(2) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(B1_REPORT_CORES) CORNERS='slow fast typical' \
  SDC_FILE=$(B0_SDC_$(1)) LEVEL_SDC=$(B0_SDC_$(1)) LEVEL_SHIFT_SDC=$(B0_SHIFT_SDC_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(call b1_report_args_$(1),$(2)) \
  run RUN_SCRIPT=flow/scripts/eco_b1_report.tcl RUN_LOG_NAME_STEM=eco_b1_report

# B0's figures first, then B1's with the report beside them
define b1_report_level
$(B1_REPORT_DIR)/$(1)_b0.figures: $(call b1_report_db,$(1),b0) $(call b1_report_db,$(1),b1) $(call b1_report_views_$(1),b0) \
  flow/scripts/eco_b1_report.tcl flow/scripts/clock_util.tcl $(B0_SDC_$(1)) $(B0_SHIFT_SDC_$(1)) tools/eco_b1.mk
	@mkdir -p $$(@D)
	$$(call b1_report_call,$(1),b0) ECO_REPORT_DB=$$< ECO_REPORT_REVISION=B0 ECO_DIR=$(B1_REPORT_FLOW)/$(1)_b1/eco ECO_REPORT_OUT=$$@.run \
	  > $(B1_REPORT_DIR)/$(1)_b0.log 2>&1 || { tail -20 $(B1_REPORT_DIR)/$(1)_b0.log; exit 1; }
	mv $$@.run $$@

$(B1_REPORT_DIR)/$(1).rpt: $(B1_REPORT_DIR)/$(1)_b0.figures $(call b1_report_views_$(1),b1)
	$$(call b1_report_call,$(1),b1) ECO_REPORT_DB=$(call b1_report_db,$(1),b1) ECO_REPORT_REVISION=B1 ECO_DIR=$(B1_REPORT_FLOW)/$(1)_b1/eco \
	  ECO_REPORT_BEFORE=$$< ECO_REPORT_OUT=$$@.run > $(B1_REPORT_DIR)/$(1)_b1.log 2>&1 \
	  || { tail -20 $(B1_REPORT_DIR)/$(1)_b1.log; exit 1; }
	mv $$@.run $$@
endef

$(eval $(call b1_report_level,topaz_tile))
$(eval $(call b1_report_level,topaz_cluster))

.PHONY: eco-b1-report eco-b1-report-bad
eco-b1-report: $(B1_REPORT_DIR)/topaz_tile.rpt $(B1_REPORT_DIR)/topaz_cluster.rpt
	@cat $^

# the report stops on an ECO table that names an instance the database lacks, on a log that names a net it lacks,
# and on a log without its list of rerouted nets
B1_REPORT_BAD := $(B1_REPORT_DIR)/bad
eco-b1-report-bad: $(call b1_report_db,topaz_tile,b0) flow/scripts/eco_b1_report.tcl
	for case in instance net section; do \
	  mkdir -p $(B1_REPORT_BAD)/$$case; \
	  cp $(B1_REPORT_FLOW)/topaz_tile_b1/eco/*.tsv $(B1_REPORT_FLOW)/topaz_tile_b1/eco/eco_b1.log $(B1_REPORT_BAD)/$$case; \
	done
	sed -i '2s/^spare_g[0-9]*_/spare_g99_/' $(B1_REPORT_BAD)/instance/spares.tsv
	echo "eco b1 report: no instance spare_g99_" > $(B1_REPORT_BAD)/instance/expected
	sed -i 's/^eco b1: new pins on /&report_missing_net /' $(B1_REPORT_BAD)/net/eco_b1.log
	echo "eco b1 report: no net report_missing_net in B0" > $(B1_REPORT_BAD)/net/expected
	sed -i '/^eco b1: routed again /d' $(B1_REPORT_BAD)/section/eco_b1.log
	echo "lacks the lines of new pins, nets routed again or connections" > $(B1_REPORT_BAD)/section/expected
	for case in instance net section; do \
	  status=0; $(call b1_report_call,topaz_tile,bad_$$case) ECO_REPORT_DB=$< ECO_REPORT_REVISION=B0 ECO_DIR=$(B1_REPORT_BAD)/$$case \
	    ECO_REPORT_OUT=$(B1_REPORT_BAD)/$$case.figures > $(B1_REPORT_BAD)/$$case.log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "eco-b1-report-bad: the $$case case passed"; exit 1; }; \
	  grep "^Error: " $(B1_REPORT_BAD)/$$case.log | grep -F -f $(B1_REPORT_BAD)/$$case/expected \
	    || { echo "eco-b1-report-bad: the $$case case failed otherwise"; tail -5 $(B1_REPORT_BAD)/$$case.log; exit 1; }; \
	done
	@echo "eco-b1-report-bad: every case stops with its error"
