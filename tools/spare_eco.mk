# trial of a metal-only change with the tile's spare cells on the routed A0 tile, outside every release target
SPARE_WORK ?= build/spare-eco
SPARE_CORES ?= 4
SPARE_A0_DB ?= $(call flow_results,topaz_tile)/6_final.odb
SPARE_A0_DEF ?= $(FLOW_WORK)/topaz_tile/final.def
SPARE_A0_GDS ?= $(FLOW_WORK)/topaz_tile/final.gds
spare_results = $(1)/results/asap7/topaz_tile/base

# the flow's make in work folder $(1)
spare_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/topaz_tile/config.mk WORK_HOME=$(1) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(SPARE_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST_topaz_tile) SDC_FILE=$(SDC_topaz_tile) LEVEL_SDC=$(SDC_topaz_tile) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(call spare_results,$(1))/1_2_yosys.v -o $(call spare_results,$(1))/1_2_yosys.sdc

# change, routing of the touched nets, database, DEF and netlist
$(call spare_results,$(SPARE_WORK))/6_final.odb: $(SPARE_A0_DB) flow/scripts/spare_eco_trial.tcl tools/spare_eco.mk
	@mkdir -p $(@D) $(SPARE_WORK)/eco
	$(call spare_call,$(SPARE_WORK)) run RUN_SCRIPT=flow/scripts/spare_eco_trial.tcl RUN_LOG_NAME_STEM=spare_eco_trial \
	  SPARE_START=$< SPARE_DIR=$(SPARE_WORK)/eco > $(SPARE_WORK)/eco/spare_eco_trial.log 2>&1 \
	  || { tail -30 $(SPARE_WORK)/eco/spare_eco_trial.log; exit 1; }
	@grep "^spare eco:" $(SPARE_WORK)/eco/spare_eco_trial.log

$(SPARE_WORK)/final.def: $(call spare_results,$(SPARE_WORK))/6_final.odb
	cp $(call spare_results,$(SPARE_WORK))/6_final.def $@
	cp $(call spare_results,$(SPARE_WORK))/6_final.v $(SPARE_WORK)/final.v

# the flow's own GDS merge, dates set to zero as for A0
$(SPARE_WORK)/final.gds: $(SPARE_WORK)/final.def flow/gds_dates.py
	$(call spare_call,$(SPARE_WORK)) do-gds > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	python3 flow/gds_dates.py $(call spare_results,$(SPARE_WORK))/6_1_merged.gds $(call spare_results,$(SPARE_WORK))/6_final.gds
	cp $(call spare_results,$(SPARE_WORK))/6_final.gds $@

# endpoints that the change reaches, and the clock pin whose leaf net the spare flip-flop joins
# the flow's make expands the names once more, so each $ of a register name is written four times
SPARE_TIMING_PINS := u_nbr.err_long$$$$_SDFF_PP0_/D spare_g15_dff0/D
SPARE_CLOCK_PIN := u_nbr.err_long$$$$_SDFF_PP0_/CLK

# slack of A0 and of the trial from one script, on the router's extraction
$(SPARE_WORK)/timing/%/timing.rpt: flow/scripts/spare_eco_timing.tcl flow/scripts/clock_report.tcl $(SDC_topaz_tile)
	@mkdir -p $(@D)
	$(call spare_call,$(SPARE_WORK)) run RUN_SCRIPT=flow/scripts/spare_eco_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  TIMING_DB=$(if $(filter a0,$*),$(SPARE_A0_DB),$(call spare_results,$(SPARE_WORK))/6_final.odb) TIMING_DIR=$(@D) \
	  TIMING_PINS='$(SPARE_TIMING_PINS)' TIMING_CLOCK_PIN='$(SPARE_CLOCK_PIN)' > $(@D)/timing.log 2>&1 \
	  || { tail -20 $(@D)/timing.log; exit 1; }
$(SPARE_WORK)/timing/trial/timing.rpt: $(call spare_results,$(SPARE_WORK))/6_final.odb
$(SPARE_WORK)/timing/a0/timing.rpt: $(SPARE_A0_DB)

# placement, fixed sections, nets and the GDS base layers against A0
# the nets that the trial script reports as touched, found by query, so that a new synthesis's net names
# need no edit here; a log without that line stops the comparison
SPARE_NETS := $(SPARE_WORK)/eco/touched.tsv
$(SPARE_NETS): $(call spare_results,$(SPARE_WORK))/6_final.odb
	{ echo net; sed -n 's/^spare eco: touched //p' $(SPARE_WORK)/eco/spare_eco_trial.log | tr ' ' '\n'; } > $@.run
	test $$(wc -l < $@.run) -gt 1 || { echo "no 'spare eco: touched' line in $(SPARE_WORK)/eco/spare_eco_trial.log"; exit 1; }
	mv $@.run $@
SPARE_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
spare_compare = $(PYTHON_EXE) checks/spare_eco_compare.py --start-def $(SPARE_A0_DEF) --start-gds $(SPARE_A0_GDS) \
  --layer-map $(SPARE_LAYER_MAP) --nets-file $(SPARE_NETS)

$(SPARE_WORK)/compare.log: $(SPARE_WORK)/final.def $(SPARE_WORK)/final.gds $(SPARE_A0_DEF) $(SPARE_A0_GDS) $(SPARE_NETS) \
  checks/spare_eco_compare.py checks/common.py
	$(spare_compare) --trial-def $(SPARE_WORK)/final.def --trial-gds $(SPARE_WORK)/final.gds > $@.run 2>&1 \
	  || { cat $@.run; exit 1; }
	mv $@.run $@

.PHONY: spare-eco-trial spare-eco-signoff spare-eco-compare-bad
spare-eco-trial: $(SPARE_WORK)/compare.log $(SPARE_WORK)/timing/a0/timing.rpt $(SPARE_WORK)/timing/trial/timing.rpt
	@grep -E "met$$|MISS$$|PASS$$|FAIL|nets changed [0-9]" $<
	@grep -H "^worst\|^endpoint\|^leaf" $(SPARE_WORK)/timing/a0/timing.rpt $(SPARE_WORK)/timing/trial/timing.rpt

# the sign-off's layout decks on the trial, from a copy of the tile's configuration that names its files
spare-eco-signoff: $(SPARE_WORK)/final.def $(SPARE_WORK)/final.gds
	sed -e 's|^def = .*|def = "$(SPARE_WORK)/final.def"|' -e 's|^gds = .*|gds = "$(SPARE_WORK)/final.gds"|' \
	  $(if $(SPARE_SYNTH),-e 's|^synth = .*|synth = "$(SPARE_SYNTH)"|') signoff/topaz_tile.toml > $(SPARE_WORK)/trial.toml
	signoff run $(SPARE_WORK)/trial.toml --only drc,lvs -j $(SPARE_CORES) --out build/signoff-trial

# the comparison refuses a trial with one cell moved by one site (54 nm), in its DEF and in the GDS merged from it
SPARE_BAD_WORK := build/spare-eco-bad
SPARE_BAD_CELL := spare_g15_xor0
spare-eco-compare-bad: $(SPARE_WORK)/final.def $(SPARE_NETS)
	@mkdir -p $(call spare_results,$(SPARE_BAD_WORK)) $(SPARE_BAD_WORK)/logs/asap7/topaz_tile/base
	awk '$$1 == "-" && $$2 == "$(SPARE_BAD_CELL)" { x = $$7; sub(" " x " ", " " x + 54 " ") } { print }' \
	  $(SPARE_WORK)/final.def > $(call spare_results,$(SPARE_BAD_WORK))/6_final.def
	$(call spare_call,$(SPARE_BAD_WORK)) do-gds > $(SPARE_BAD_WORK)/gds.log 2>&1 || { tail -20 $(SPARE_BAD_WORK)/gds.log; exit 1; }
	status=0; $(spare_compare) --trial-def $(call spare_results,$(SPARE_BAD_WORK))/6_final.def \
	  --trial-gds $(call spare_results,$(SPARE_BAD_WORK))/6_final.gds > $(SPARE_BAD_WORK)/compare.log 2>&1 || status=$$?; \
	  cat $(SPARE_BAD_WORK)/compare.log; test $$status -eq 1 || { echo "spare-eco-compare-bad: exit code $$status, not 1"; exit 1; }
	grep -q "orientation or status 1 ($(SPARE_BAD_CELL) x .*: MISS$$" $(SPARE_BAD_WORK)/compare.log
	grep -q "gds base layers with a difference [1-9].*: MISS$$" $(SPARE_BAD_WORK)/compare.log
	@echo "spare-eco-compare-bad: the moved cell is caught in the DEF and in the base layers of the GDS"
