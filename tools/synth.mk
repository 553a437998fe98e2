FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4

RTL_FILES := rtl/topaz_pkg.sv $(filter-out rtl/topaz_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# slow corner, three thresholds, macros last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib

# Liberty of the hardened tile for the top, once the tile's abstract exists
TILE_LIB ?= $(wildcard build/flow/topaz_tile/abstract/topaz_tile_slow.lib)

.PHONY: synth synth-tile synth-cluster cellcount eqcheck-tile eqcheck-tile-synth eqcheck-cluster-synth eqcheck-selftest

synth: synth-tile synth-cluster
synth-tile: build/synth/topaz_tile/synth.v
synth-cluster: build/synth/topaz_cluster/synth.v

build/synth/topaz_tile/synth.v: tools/synth.tcl constraints/topaz_tile.func.sdc $(RTL_FILES)
	@mkdir -p $(@D)
	@echo "gatesyn tools/synth.tcl -top topaz_tile -out $(@D) > $(@D)/synth.log"
	@gatesyn tools/synth.tcl -top topaz_tile -out $(@D) -threads $(SYNTH_THREADS) \
	  $(addprefix -lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

build/synth/topaz_cluster/synth.v: tools/synth.tcl constraints/topaz_cluster.func.sdc $(RTL_FILES) $(TILE_LIB)
	@mkdir -p $(@D)
	@echo "gatesyn tools/synth.tcl -top topaz_cluster -out $(@D) > $(@D)/synth.log"
	@gatesyn tools/synth.tcl -top topaz_cluster -out $(@D) -threads $(SYNTH_THREADS) \
	  $(addprefix -lib ,$(SYNTH_LIBS) $(MACRO_LIBS) $(TILE_LIB)) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

cellcount: build/synth/topaz_tile/synth.v build/synth/topaz_cluster/synth.v
	@for level in topaz_tile topaz_cluster; do echo $$level; sed -n '2,5p' build/synth/$$level/results.rpt; done

# equivalence of a netlist with the RTL; only exit 0 passes
TILE_PLACED_V ?= build/flow/topaz_tile/placed.v
build/flow/topaz_tile/placed.v: build/flow/topaz_tile/placed.def
EQCHECK_THREADS ?= 4
PROVE := python3 tools/eqcheck/prove.py --threads $(EQCHECK_THREADS) \
  $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS))

eqcheck-tile: $(TILE_PLACED_V) build/synth/topaz_tile/synth.v
	@echo "prove $(TILE_PLACED_V) against the RTL in build/eqcheck/topaz_tile"
	@$(PROVE) --top topaz_tile --netlist $(TILE_PLACED_V) --stages build/synth/topaz_tile/stages \
	  --out build/eqcheck/topaz_tile --clock clk --remove-port scan_out $(RTL_FILES)

eqcheck-tile-synth: build/synth/topaz_tile/synth.v
	@echo "prove $< against the RTL in build/eqcheck/topaz_tile_synth"
	@$(PROVE) --top topaz_tile --netlist $< --stages build/synth/topaz_tile/stages \
	  --out build/eqcheck/topaz_tile_synth --clock clk --remove-port scan_out $(RTL_FILES)

eqcheck-cluster-synth: build/synth/topaz_cluster/synth.v
	@echo "prove $< against the RTL in build/eqcheck/topaz_cluster_synth"
	@$(PROVE) --top topaz_cluster --netlist $< --stages build/synth/topaz_cluster/stages \
	  --out build/eqcheck/topaz_cluster_synth --clock clk --clock hclk --blackbox topaz_tile \
	  --remove-port scan_out $(RTL_FILES)

# the proof must fail on a netlist with one gate changed
eqcheck-selftest: build/synth/topaz_tile/synth.v
	@mkdir -p build/eqcheck
	python3 tools/eqcheck/break_netlist.py $< build/eqcheck/broken_tile.v
	@echo "prove build/eqcheck/broken_tile.v, which must fail, in build/eqcheck/topaz_tile_broken"
	@$(PROVE) --top topaz_tile --netlist build/eqcheck/broken_tile.v --stages build/synth/topaz_tile/stages \
	  --out build/eqcheck/topaz_tile_broken --clock clk --remove-port scan_out $(RTL_FILES); \
	  test $$? -eq 1

# the name that files outside tools/ use
.PHONY: equivalence-tile
equivalence-tile: eqcheck-tile
