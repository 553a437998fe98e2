FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
CHECKS_WORK := build/checks
CHECK_THREADS ?= 2
# final for the routed levels, placed for the placed ones (layout checks only)
CHECK_STAGE ?= final

# kit views
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
check_libs = $(foreach vt,LVT RVT SLVT,$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_LIB_DIR)/$(sram).lib)
CHECK_CELL_LEFS := $(foreach vt,L R SL,--lef $(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS = $(CHECK_CELL_LEFS) $(foreach sram,$(CHECK_SRAMS),--lef $(CHECK_LEF_DIR)/$(sram).lef) --lef $(CHECK_TILE_LEF)

# inputs of each level, A0 unless a revision names its own
CHECK_TILE_WORK ?= $(FLOW_WORK)/topaz_tile
CHECK_CLUSTER_WORK ?= $(FLOW_WORK)/topaz_cluster
CHECK_TILE_DEF ?= $(CHECK_TILE_WORK)/$(CHECK_STAGE).def
CHECK_CLUSTER_DEF ?= $(CHECK_CLUSTER_WORK)/$(CHECK_STAGE).def
CHECK_TILE_NETLIST ?= $(CHECK_TILE_WORK)/$(CHECK_STAGE).v
CHECK_CLUSTER_NETLIST ?= $(CHECK_CLUSTER_WORK)/$(CHECK_STAGE).v
CHECK_TILE_LEF ?= $(CHECK_TILE_WORK)/abstract/topaz_tile.lef
CHECK_TILE_REPORT ?= $(CHECK_TILE_WORK)/report
CHECK_CLUSTER_REPORT ?= $(CHECK_CLUSTER_WORK)/report
CHECK_TILE_SDC ?= constraints/topaz_tile.func.sdc
CHECK_TILE_SHIFT_SDC ?= constraints/topaz_tile.shift.sdc
CHECK_CLUSTER_SDC ?= constraints/topaz_cluster.func.sdc
CHECK_CLUSTER_SHIFT_SDC ?= constraints/topaz_cluster.shift.sdc

# the layouts that an ECO started from, A0 unless a revision names its own, and the tables that a
# metal-only change writes in each level's eco folder
CHECK_START_TILE_WORK ?= $(FLOW_WORK)/topaz_tile
CHECK_START_CLUSTER_WORK ?= $(FLOW_WORK)/topaz_cluster
CHECK_TILE_ECO ?=
CHECK_CLUSTER_ECO ?=
CHECK_TILE_NETS ?= $(CHECK_TILE_ECO)/nets.tsv
CHECK_CLUSTER_NETS ?= $(CHECK_CLUSTER_ECO)/nets.tsv
CHECK_ECO_ARGS ?=
check_used_tables = $(if $(CHECK_$(1)_ECO),$(CHECK_$(1)_ECO)/spares.tsv $(CHECK_$(1)_ECO)/registers.tsv)

# each dump names its design, netlists, parasitics and modes, and the parasitics of each topaz_tile
timing_dump = @mkdir -p $(@D); DUMP_OUT=$@ DUMP_DESIGN=$(dump_design) DUMP_NETLISTS="$(dump_netlists)" \
  DUMP_SPEF="$(dump_spef)" DUMP_MODES="$(dump_modes)" DUMP_CLOCK_MODE=func DUMP_BLOCK="$(if $(dump_block_spef),topaz_tile)" \
  DUMP_BLOCK_SPEF="$(dump_block_spef)" DUMP_BLOCK_CLOCK_PIN=clk DUMP_TYPICAL_ONLY="$(CHECK_SRAMS)" \
  DUMP_SLOW_LIBS="$(call check_libs,SS)" DUMP_FAST_LIBS="$(call check_libs,FF)" \
  sta -no_splash -threads $(CHECK_THREADS) -exit checks/timing_dump.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# clock arrivals, clock transitions and slack of the routed tile alone and of the flat cluster
$(CHECKS_WORK)/topaz_tile.dump: dump_design := topaz_tile
$(CHECKS_WORK)/topaz_tile.dump: dump_netlists := $(CHECK_TILE_WORK)/final.v
$(CHECKS_WORK)/topaz_tile.dump: dump_spef := $(CHECK_TILE_REPORT)/topaz_tile.spef
$(CHECKS_WORK)/topaz_tile.dump: dump_modes := func=$(CHECK_TILE_SDC) shift=$(CHECK_TILE_SHIFT_SDC)
$(CHECKS_WORK)/topaz_tile.dump: $(CHECK_TILE_WORK)/final.def $(CHECK_TILE_REPORT)/topaz_tile.rpt \
  $(CHECK_TILE_SDC) $(CHECK_TILE_SHIFT_SDC) checks/timing_dump.tcl
	$(timing_dump)

$(CHECKS_WORK)/topaz_cluster_flat.dump: dump_design := topaz_cluster
$(CHECKS_WORK)/topaz_cluster_flat.dump: dump_netlists := $(CHECK_TILE_WORK)/final.v $(CHECK_CLUSTER_WORK)/final.v
$(CHECKS_WORK)/topaz_cluster_flat.dump: dump_spef := $(CHECK_CLUSTER_REPORT)/topaz_cluster.spef
$(CHECKS_WORK)/topaz_cluster_flat.dump: dump_block_spef := $(CHECK_TILE_REPORT)/topaz_tile.spef
$(CHECKS_WORK)/topaz_cluster_flat.dump: dump_modes := func=$(CHECK_CLUSTER_SDC) shift=$(CHECK_CLUSTER_SHIFT_SDC)
$(CHECKS_WORK)/topaz_cluster_flat.dump: $(CHECK_TILE_WORK)/final.def $(CHECK_CLUSTER_WORK)/final.def \
  $(CHECK_TILE_REPORT)/topaz_tile.rpt $(CHECK_CLUSTER_REPORT)/topaz_cluster.rpt \
  $(CHECK_CLUSTER_SDC) $(CHECK_CLUSTER_SHIFT_SDC) checks/timing_dump.tcl
	$(timing_dump)

.PHONY: own-checks own-checks-layout own-checks-b0 check-eco-changes own-checks-selftest check-flat-timing check-clock-tree check-clock-transition
.PHONY: check-utilization check-hold-buffers check-slvt-share check-placed-cells check-barred-cells check-spare-cells
.PHONY: check-spare-changes own-checks-b1 check-metal-only scan-shift-b1-selftest

# each check keeps its output in build/checks/NAME.log and fails on a miss, and make -k runs the rest
check_run = @mkdir -p $(CHECKS_WORK); status=0; $(2) > $(CHECKS_WORK)/$(1).log 2>&1 || status=$$?; \
  cat $(CHECKS_WORK)/$(1).log; exit $$status

own-checks: own-checks-layout check-xprop-reset
own-checks-layout: check-flat-timing check-clock-tree check-clock-transition check-utilization check-hold-buffers \
  check-slvt-share check-placed-cells check-barred-cells check-spare-cells scan-shift

# the layout checks on the B0 layouts, with the B0 constraints
own-checks-b0: eco
	$(MAKE) --no-print-directory own-checks-layout CHECKS_WORK=build/checks-b0 SCAN_WORK=build/scan-b0 \
	  CHECK_TILE_WORK=$(FLOW_WORK)/topaz_tile_b0 CHECK_CLUSTER_WORK=$(FLOW_WORK)/topaz_cluster_b0 \
	  SCAN_TILE_WORK=$(FLOW_WORK)/topaz_tile_b0 SCAN_CLUSTER_WORK=$(FLOW_WORK)/topaz_cluster_b0 \
	  CHECK_TILE_SDC=constraints/topaz_tile_b0.func.sdc CHECK_TILE_SHIFT_SDC=constraints/topaz_tile_b0.shift.sdc \
	  CHECK_CLUSTER_SDC=constraints/topaz_cluster_b0.func.sdc CHECK_CLUSTER_SHIFT_SDC=constraints/topaz_cluster_b0.shift.sdc
	$(MAKE) --no-print-directory check-eco-changes check-spare-changes CHECKS_WORK=build/checks-b0 \
	  CHECK_TILE_WORK=$(FLOW_WORK)/topaz_tile_b0 CHECK_CLUSTER_WORK=$(FLOW_WORK)/topaz_cluster_b0

# revision B1 against B0: the layout checks on the B1 layouts with the B0 constraints and the used spares,
# the metal-only rules, and the reset check on the patched RTL, with outputs in build/checks-b1. Layouts in
# another build folder, named by B1_CHECK_FLOW, are read as they are.
B1_CHECK_FLOW ?= $(FLOW_WORK)
b1_check_chains = $(B1_CHECK_FLOW)/$(1)/reports/asap7/$(1)/base/scan_chains.rpt
B1_CHECK_VARS = CHECKS_WORK=build/checks-b1 SCAN_WORK=build/scan-b1 XPROP_WORK=build/xprop-b1 XPROP_RTL_DIR=$(B1_SRC)/rtl \
  CHECK_TILE_WORK=$(B1_CHECK_FLOW)/topaz_tile_b1 CHECK_CLUSTER_WORK=$(B1_CHECK_FLOW)/topaz_cluster_b1 \
  CHECK_START_TILE_WORK=$(B1_CHECK_FLOW)/topaz_tile_b0 CHECK_START_CLUSTER_WORK=$(B1_CHECK_FLOW)/topaz_cluster_b0 \
  CHECK_TILE_ECO=$(B1_CHECK_FLOW)/topaz_tile_b1/eco CHECK_CLUSTER_ECO=$(B1_CHECK_FLOW)/topaz_cluster_b1/eco \
  CHECK_ECO_ARGS=--metal-only \
  SCAN_TILE_WORK=$(B1_CHECK_FLOW)/topaz_tile_b1 SCAN_CLUSTER_WORK=$(B1_CHECK_FLOW)/topaz_cluster_b1 \
  SCAN_TILE_CHAINS=$(call b1_check_chains,topaz_tile) SCAN_CLUSTER_CHAINS=$(call b1_check_chains,topaz_cluster) \
  SCAN_TILE_ADDED=$(B1_CHECK_FLOW)/topaz_tile_b1/eco/chains.tsv SCAN_CLUSTER_ADDED=$(B1_CHECK_FLOW)/topaz_cluster_b1/eco/chains.tsv \
  CHECK_TILE_SDC=constraints/topaz_tile_b0.func.sdc CHECK_TILE_SHIFT_SDC=constraints/topaz_tile_b0.shift.sdc \
  CHECK_CLUSTER_SDC=constraints/topaz_cluster_b0.func.sdc CHECK_CLUSTER_SHIFT_SDC=constraints/topaz_cluster_b0.shift.sdc

own-checks-b1: $(if $(filter $(FLOW_WORK),$(B1_CHECK_FLOW)),eco-b1) b1-sources
	$(MAKE) --no-print-directory own-checks-layout check-eco-changes check-spare-changes check-metal-only check-xprop-reset \
	  $(B1_CHECK_VARS)

# the B1 cluster's netlist against the A0 chain lengths must fail at a chain that the change spliced
scan-shift-b1-selftest: $(if $(filter $(FLOW_WORK),$(B1_CHECK_FLOW)),eco-b1)
	$(MAKE) --no-print-directory build/scan-b1/unspliced_cluster.log $(B1_CHECK_VARS)
	@echo "scan-shift-b1-selftest: the spliced chain is caught against the A0 lengths"

# cells that the ECO added, resized, moved and removed against the layouts it started from
check-eco-changes: $(CHECK_TILE_DEF) $(CHECK_CLUSTER_DEF) $(CHECK_START_TILE_WORK)/final.def $(CHECK_START_CLUSTER_WORK)/final.def
	$(call check_run,eco_changes_tile,python3 checks/eco_changes.py --level topaz_tile $(CHECK_ECO_ARGS) \
	  --start $(CHECK_START_TILE_WORK)/final.def --final $< $(CHECK_LEFS))
	$(call check_run,eco_changes_cluster,python3 checks/eco_changes.py --level topaz_cluster $(CHECK_ECO_ARGS) \
	  --start $(CHECK_START_CLUSTER_WORK)/final.def --final $(word 2,$^) $(CHECK_LEFS))

# spare cells that the ECO moved, changed or connected against the layouts it started from, but for those
# that a metal-only change lists as used
check-spare-changes: $(CHECK_TILE_DEF) $(CHECK_CLUSTER_DEF) $(CHECK_START_TILE_WORK)/final.def $(CHECK_START_CLUSTER_WORK)/final.def \
  $(call check_used_tables,TILE) $(call check_used_tables,CLUSTER)
	$(call check_run,spare_changes_tile,python3 checks/spare_changes.py --level topaz_tile \
	  --start $(CHECK_START_TILE_WORK)/final.def --final $< $(addprefix --used ,$(call check_used_tables,TILE)))
	$(call check_run,spare_changes_cluster,python3 checks/spare_changes.py --level topaz_cluster \
	  --start $(CHECK_START_CLUSTER_WORK)/final.def --final $(word 2,$^) $(addprefix --used ,$(call check_used_tables,CLUSTER)))

# a metal-only change against its start: placement, the fixed DEF sections, no net changed but those that
# the change names, and the GDS base layers by XOR
CHECK_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
metal_only = $(PYTHON_EXE) checks/spare_eco_compare.py --start-def $(CHECK_START_$(1)_WORK)/final.def \
  --start-gds $(CHECK_START_$(1)_WORK)/final.gds --trial-def $(CHECK_$(1)_WORK)/final.def --trial-gds $(CHECK_$(1)_WORK)/final.gds \
  --layer-map $(CHECK_LAYER_MAP) --nets-file $(CHECK_$(1)_NETS)
check-metal-only: $(foreach level,TILE CLUSTER,$(CHECK_$(level)_WORK)/final.def $(CHECK_$(level)_WORK)/final.gds \
  $(CHECK_START_$(level)_WORK)/final.def $(CHECK_START_$(level)_WORK)/final.gds $(CHECK_$(level)_NETS))
	$(call check_run,metal_only_tile,$(call metal_only,TILE))
	$(call check_run,metal_only_cluster,$(call metal_only,CLUSTER))

check-flat-timing: $(CHECKS_WORK)/topaz_tile.dump $(CHECKS_WORK)/topaz_cluster_flat.dump
	$(call check_run,flat_timing,python3 checks/flat_timing.py --tile-dump $< --cluster-dump $(word 2,$^))

check-clock-tree: $(CHECKS_WORK)/topaz_tile.dump $(CHECKS_WORK)/topaz_cluster_flat.dump
	$(call check_run,clock_tree,python3 checks/clock_tree.py --tile-dump $< --cluster-dump $(word 2,$^) --tiles 6)

check-clock-transition: $(CHECKS_WORK)/topaz_tile.dump $(CHECKS_WORK)/topaz_cluster_flat.dump
	$(call check_run,clock_transition,python3 checks/clock_transition.py --tile-dump $< --cluster-dump $(word 2,$^))

check-utilization: $(CHECK_TILE_DEF) $(CHECK_CLUSTER_DEF)
	$(call check_run,utilization,python3 checks/utilization.py --tile-def $< --cluster-def $(word 2,$^) --block topaz_tile $(CHECK_LEFS))

check-hold-buffers: $(CHECK_TILE_DEF) $(CHECK_CLUSTER_DEF)
	$(call check_run,hold_buffers,python3 checks/hold_buffers.py --def topaz_tile=$< --def topaz_cluster=$(word 2,$^) $(CHECK_LEFS))

check-slvt-share: $(CHECK_TILE_DEF) $(CHECK_CLUSTER_DEF)
	$(call check_run,slvt_share,python3 checks/slvt_share.py --def topaz_tile=$< --def topaz_cluster=$(word 2,$^) $(CHECK_LEFS))

check-placed-cells: $(CHECK_TILE_DEF) $(CHECK_CLUSTER_DEF)
	$(call check_run,placed_cells,python3 checks/placed_cells.py --tile-def $< --cluster-def $(word 2,$^) --block topaz_tile $(CHECK_LEFS))

# the netlist of each stage is written with its DEF, and the barred masters are the flow's own list
check-barred-cells: $(CHECK_TILE_DEF) $(CHECK_CLUSTER_DEF)
	$(call check_run,barred_cells,python3 checks/barred_cells.py --barred '$(FLOW_DONT_USE)' \
	  --netlist topaz_tile=$(CHECK_TILE_NETLIST) --netlist topaz_cluster=$(CHECK_CLUSTER_NETLIST))

check-spare-cells: $(CHECK_TILE_DEF) $(CHECK_CLUSTER_DEF) $(call check_used_tables,TILE) $(call check_used_tables,CLUSTER)
	$(call check_run,spare_cells,python3 checks/spare_cells.py --tile-def $< --cluster-def $(word 2,$^) \
	  --block topaz_tile --registers u_ahb_slave $(CHECK_LEFS) \
	  $(addprefix --used topaz_tile=,$(call check_used_tables,TILE)) $(addprefix --used topaz_cluster=,$(call check_used_tables,CLUSTER)))

# every check on its bad input: a miss must end with exit code 1 and an input that can't be read with 2,
# each with the line that tells why
CHECK_CASES := tests/cases/checks
CHECK_SELFTEST_WORK := $(CHECKS_WORK)/selftest
CHECK_CASE_LEFS := $(CHECK_CELL_LEFS) --lef $(CHECK_CASES)/layout/topaz_tile.lef
expect_exit = @mkdir -p $(CHECK_SELFTEST_WORK); status=0; $(3) > $(CHECK_SELFTEST_WORK)/$(2).log 2>&1 || status=$$?; cat $(CHECK_SELFTEST_WORK)/$(2).log; \
  test $$status -eq $(1) || { echo "$(2): expected exit code $(1), got $$status"; exit 1; }; \
  grep -q -- '$(4)' $(CHECK_SELFTEST_WORK)/$(2).log || { echo "$(2): no line matches $(4)"; exit 1; }

CHECK_CASE_TIMING := $(CHECK_CASES)/timing
$(CHECK_SELFTEST_WORK)/%.dump: dump_modes := func=$(CHECK_CASE_TIMING)/constraints.sdc
$(CHECK_SELFTEST_WORK)/%.dump: dump_spef := $(CHECK_CASE_TIMING)/cluster.spef
$(CHECK_SELFTEST_WORK)/%.dump: dump_netlists := $(CHECK_CASE_TIMING)/tile.v $(CHECK_CASE_TIMING)/cluster.v
$(CHECK_SELFTEST_WORK)/%.dump: dump_design := topaz_cluster
$(CHECK_SELFTEST_WORK)/topaz_tile.dump: dump_design := topaz_tile
$(CHECK_SELFTEST_WORK)/topaz_tile.dump: dump_netlists := $(CHECK_CASE_TIMING)/tile.v
$(CHECK_SELFTEST_WORK)/topaz_tile.dump: dump_spef := $(CHECK_CASE_TIMING)/tile.spef
$(CHECK_SELFTEST_WORK)/topaz_cluster_flat.dump: dump_block_spef := $(CHECK_CASE_TIMING)/tile.spef
# the flat run given a tile file that lacks a net that the tile alone was timed with
$(CHECK_SELFTEST_WORK)/lost_parasitics.dump: dump_block_spef := $(CHECK_CASE_TIMING)/tile_partial.spef
$(CHECK_SELFTEST_WORK)/%.dump: $(wildcard $(CHECK_CASE_TIMING)/*) checks/timing_dump.tcl
	$(timing_dump)

CHECK_CASE_DUMPS := --tile-dump $(CHECK_SELFTEST_WORK)/topaz_tile.dump --cluster-dump $(CHECK_SELFTEST_WORK)/topaz_cluster_flat.dump
CHECK_CASE_LAYOUT := $(CHECK_CASES)/layout
CHECK_CASE_USED := $(CHECK_CASE_LAYOUT)/spare_b1_spares.tsv $(CHECK_CASE_LAYOUT)/spare_b1_registers.tsv

own-checks-selftest: $(CHECK_SELFTEST_WORK)/topaz_tile.dump $(CHECK_SELFTEST_WORK)/topaz_cluster_flat.dump $(CHECK_SELFTEST_WORK)/lost_parasitics.dump \
  selftest-xprop-reset
	$(call expect_exit,1,flat_timing,python3 checks/flat_timing.py $(CHECK_CASE_DUMPS),hold slack .*: MISS$$)
	$(call expect_exit,1,flat_timing_lost,python3 checks/flat_timing.py $(subst topaz_cluster_flat,lost_parasitics,$(CHECK_CASE_DUMPS)),lost the parasitics .*: MISS$$)
	$(call expect_exit,1,clock_tree,python3 checks/clock_tree.py $(CHECK_CASE_DUMPS) --tiles 6,tile pin spread .*: MISS$$)
	$(call expect_exit,1,clock_transition,python3 checks/clock_transition.py $(CHECK_CASE_DUMPS),clock transition .*: MISS$$)
	head -n -1 $(CHECK_SELFTEST_WORK)/topaz_tile.dump > $(CHECK_SELFTEST_WORK)/unfinished.dump
	$(call expect_exit,2,unfinished,python3 checks/clock_transition.py --tile-dump $(CHECK_SELFTEST_WORK)/unfinished.dump,did not finish)
	$(call expect_exit,1,utilization,python3 checks/utilization.py --tile-def $(CHECK_CASE_LAYOUT)/tile.def --cluster-def $(CHECK_CASE_LAYOUT)/cluster.def --block topaz_tile $(CHECK_CASE_LEFS),channel u_tile1 to u_tile2 .*: MISS$$)
	$(call expect_exit,1,hold_buffers,python3 checks/hold_buffers.py --def topaz_tile=$(CHECK_CASE_LAYOUT)/tile.def --def topaz_cluster=$(CHECK_CASE_LAYOUT)/cluster.def $(CHECK_CASE_LEFS),topaz_tile hold buffers .*: MISS$$)
	$(call expect_exit,1,slvt_share,python3 checks/slvt_share.py --def topaz_tile=$(CHECK_CASE_LAYOUT)/tile.def $(CHECK_CASE_LEFS),SLVT .*: MISS$$)
	$(call expect_exit,1,eco_changes,python3 checks/eco_changes.py --level topaz_tile --start $(CHECK_CASE_LAYOUT)/tile.def --final $(CHECK_CASE_LAYOUT)/tile_eco.def $(CHECK_CASE_LEFS),macros and taps changed 1 of 1 .*: MISS$$)
	$(call expect_exit,1,barred_cells,python3 checks/barred_cells.py --barred '$(FLOW_DONT_USE)' --netlist topaz_tile=$(CHECK_CASES)/netlist/tile.v,topaz_tile barred cells that synthesis or a repair chose 1 (1 master). target 0: MISS$$)
	$(call expect_exit,2,barred_cells_broken,python3 checks/barred_cells.py --barred '$(FLOW_DONT_USE)' --netlist topaz_tile=$(CHECK_CASES)/netlist/broken.v,unreadable statement at always)
	$(call expect_exit,1,spare_cells_tile,python3 checks/spare_cells.py --tile-def $(CHECK_CASE_LAYOUT)/spare_tile.def $(CHECK_CASE_LEFS),spare pins off their group.s tie net 1 (spare_g00_xor0/B on data). target 0: MISS$$)
	$(call expect_exit,1,spare_cells_fixed,python3 checks/spare_cells.py --tile-def $(CHECK_CASE_LAYOUT)/spare_tile.def $(CHECK_CASE_LEFS),spare cells not FIXED 1 (spare_g00_nor1 PLACED). target 0: MISS$$)
	$(call expect_exit,1,spare_cells_cluster,python3 checks/spare_cells.py --cluster-def $(CHECK_CASE_LAYOUT)/spare_cluster.def --block topaz_tile --registers u_ahb_slave $(CHECK_CASE_LEFS),u_tile1: groups in its half of the spine 0. .*: MISS$$)
	$(call expect_exit,1,spare_changes,python3 checks/spare_changes.py --level topaz_tile --start $(CHECK_CASE_LAYOUT)/spare_tile.def --final $(CHECK_CASE_LAYOUT)/spare_tile_eco.def,spare connections changed 1 (spare_g00_inv1/Y no net to out). target 0: MISS$$)
	$(call expect_exit,1,spare_cells_used,python3 checks/spare_cells.py --tile-def $(CHECK_CASE_LAYOUT)/spare_b1.def $(CHECK_CASE_LEFS) $(CHECK_CASE_USED:%=--used topaz_tile=%),used spares not in use 2 (spare_g00_nor0 drives no load. spare_g00_nor0 has every input on spare_g00_tie). target 0: MISS$$)
	grep -q "spares off their tie net or with a load that the used list does not name 1 (spare_g00_inv1), target 0: MISS$$" $(CHECK_SELFTEST_WORK)/spare_cells_used.log
	$(call expect_exit,1,spare_changes_used,python3 checks/spare_changes.py --level topaz_tile --start $(CHECK_CASE_LAYOUT)/spare_b1_start.def --final $(CHECK_CASE_LAYOUT)/spare_b1.def $(CHECK_CASE_USED:%=--used %),spare connections changed outside the used spares 2 (spare_g00_inv1/A spare_g00_tie to data. net spare_g00_tie pins changed (spare_g00_inv1/A)). target 0: MISS$$)
	grep -q "used spares whose connections did not change 1 (spare_g00_nor0), target 0: MISS$$" $(CHECK_SELFTEST_WORK)/spare_changes_used.log
	$(call expect_exit,1,eco_changes_metal_only,python3 checks/eco_changes.py --level topaz_tile --metal-only --start $(CHECK_CASE_LAYOUT)/tile.def --final $(CHECK_CASE_LAYOUT)/tile_b1.def $(CHECK_CASE_LEFS),cells added 1 (eco_0). target 0: MISS$$)
	for miss in "resized 1 (buffer_0)" "moved 1 (buffer_1)" "removed 1 (hold1)" "with a new placement status 1 (slvt_2)" "fill changed or added 1 of 4 (FILLER_2)"; do \
	  grep -q "$$miss, target 0: MISS$$" $(CHECK_SELFTEST_WORK)/eco_changes_metal_only.log || { echo "eco_changes_metal_only: no line with $$miss"; exit 1; }; done
	$(call expect_exit,1,metal_only_nets,python3 checks/spare_eco_compare.py --start-def $(CHECK_CASE_LAYOUT)/spare_b1_start.def --trial-def $(CHECK_CASE_LAYOUT)/spare_b1.def --nets-file $(CHECK_CASE_LAYOUT)/spare_b1_nets.tsv,nets with changed pins beyond the 5 that the change touches 1 (data). target 0: MISS$$)
	$(call expect_exit,2,placed_cells,python3 checks/placed_cells.py --tile-def $(CHECK_CASE_LAYOUT)/short.def --cluster-def $(CHECK_CASE_LAYOUT)/cluster.def --block topaz_tile $(CHECK_CASE_LEFS),COMPONENTS declares)
	@echo "own-checks-selftest: every check fails on its bad input"
