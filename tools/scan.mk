# scan shift simulation of each level's routed netlist in poppy, four-state, without timing
SCAN_WORK := build/scan
SCAN_TILE_WORK ?= $(FLOW_WORK)/topaz_tile
SCAN_CLUSTER_WORK ?= $(FLOW_WORK)/topaz_cluster
SCAN_MODELS := $(SCAN_WORK)/cells.v
SRAM_MODELS := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/verilog/$(sram).v)
SCAN_SIM = poppy sim -nospecify --top scan_shift_tb

$(SCAN_MODELS): tests/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# chain lengths in chain order: the top's own chains from its report, those through tiles from the tile's
TILE_CHAINS := $(call flow_reports,topaz_tile)/scan_chains.rpt
CLUSTER_CHAINS := $(call flow_reports,topaz_cluster)/scan_chains.rpt

# the chains are stitched and reported in global placement
$(TILE_CHAINS): $(call flow_results,topaz_tile)/3_3_place_gp.odb
	@test -s $@
$(CLUSTER_CHAINS): $(call flow_results,topaz_cluster)/3_3_place_gp.odb
	@test -s $@

# the chain reports of A0, and the registers that a metal-only change spliced into the chains
SCAN_TILE_CHAINS ?= $(TILE_CHAINS)
SCAN_CLUSTER_CHAINS ?= $(CLUSTER_CHAINS)
SCAN_TILE_ADDED ?=
SCAN_CLUSTER_ADDED ?=

# lengths and polarities, written together
$(SCAN_WORK)/topaz_tile_lengths.hex: $(SCAN_TILE_CHAINS) $(SCAN_TILE_ADDED) tests/scan/chain_lengths.py
	@mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py --tile $(SCAN_TILE_CHAINS) $(addprefix --tile-added ,$(SCAN_TILE_ADDED)) \
	  --lengths $@ --inverted $(SCAN_WORK)/topaz_tile_inverted.hex

$(SCAN_WORK)/topaz_cluster_lengths.hex: $(SCAN_TILE_CHAINS) $(SCAN_CLUSTER_CHAINS) $(SCAN_TILE_ADDED) $(SCAN_CLUSTER_ADDED) \
  tests/scan/chain_lengths.py
	@mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py --tile $(SCAN_TILE_CHAINS) --cluster $(SCAN_CLUSTER_CHAINS) \
	  $(addprefix --tile-added ,$(SCAN_TILE_ADDED)) $(addprefix --cluster-added ,$(SCAN_CLUSTER_ADDED)) \
	  --lengths $@ --inverted $(SCAN_WORK)/topaz_cluster_inverted.hex

$(SCAN_WORK)/topaz_tile.log: $(SCAN_TILE_WORK)/final.def $(SCAN_WORK)/topaz_tile_lengths.hex $(SCAN_MODELS) tests/scan/scan_shift_tb.sv tests/scan/icg_model.v
	$(SCAN_SIM) +lengths=$(SCAN_WORK)/topaz_tile_lengths.hex +inverted=$(SCAN_WORK)/topaz_tile_inverted.hex \
	  tests/scan/scan_shift_tb.sv tests/scan/icg_model.v \
	  $(SCAN_MODELS) $(SRAM_MODELS) $(SCAN_TILE_WORK)/final.v > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	grep -q "^scan shift: 4 chains" $@.run
	mv $@.run $@

$(SCAN_WORK)/topaz_cluster.log: $(SCAN_CLUSTER_WORK)/final.def $(SCAN_TILE_WORK)/final.def $(SCAN_WORK)/topaz_cluster_lengths.hex $(SCAN_MODELS) tests/scan/scan_shift_tb.sv tests/scan/icg_model.v
	$(SCAN_SIM) -DCLUSTER +lengths=$(SCAN_WORK)/topaz_cluster_lengths.hex +inverted=$(SCAN_WORK)/topaz_cluster_inverted.hex \
	  tests/scan/scan_shift_tb.sv tests/scan/icg_model.v \
	  $(SCAN_MODELS) $(SRAM_MODELS) $(SCAN_TILE_WORK)/final.v $(SCAN_CLUSTER_WORK)/final.v > $@.run 2>&1 \
	  || { tail -20 $@.run; exit 1; }
	grep -q "^scan shift: 32 chains" $@.run
	mv $@.run $@

# the same bench must fail on a tile netlist with one chain cut
$(SCAN_WORK)/broken_tile.log: $(SCAN_TILE_WORK)/final.def $(SCAN_WORK)/topaz_tile_lengths.hex $(SCAN_MODELS) tests/scan/scan_shift_tb.sv tests/scan/icg_model.v tests/scan/break_chain.py
	python3 tests/scan/break_chain.py $(SCAN_TILE_WORK)/final.v $(SCAN_WORK)/broken_tile.v
	! $(SCAN_SIM) +lengths=$(SCAN_WORK)/topaz_tile_lengths.hex +inverted=$(SCAN_WORK)/topaz_tile_inverted.hex \
	  tests/scan/scan_shift_tb.sv tests/scan/icg_model.v \
	  $(SCAN_MODELS) $(SRAM_MODELS) $(SCAN_WORK)/broken_tile.v > $@.run 2>&1
	grep -q "scan shift: chain" $@.run
	mv $@.run $@

# the cluster's netlist after a change that spliced registers into its chains, against the A0 chains, must
# fail at the first chain of the change's table
$(SCAN_WORK)/unspliced_cluster.log: $(SCAN_CLUSTER_WORK)/final.def $(SCAN_TILE_WORK)/final.def $(SCAN_TILE_CHAINS) $(SCAN_CLUSTER_CHAINS) \
  $(SCAN_CLUSTER_ADDED) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv tests/scan/icg_model.v tests/scan/chain_lengths.py
	@test -s "$(SCAN_CLUSTER_ADDED)" || { echo "no table of spliced chains: '$(SCAN_CLUSTER_ADDED)'"; exit 1; }
	python3 tests/scan/chain_lengths.py --tile $(SCAN_TILE_CHAINS) --cluster $(SCAN_CLUSTER_CHAINS) \
	  --lengths $(SCAN_WORK)/unspliced_lengths.hex --inverted $(SCAN_WORK)/unspliced_inverted.hex
	! $(SCAN_SIM) -DCLUSTER +lengths=$(SCAN_WORK)/unspliced_lengths.hex +inverted=$(SCAN_WORK)/unspliced_inverted.hex \
	  tests/scan/scan_shift_tb.sv tests/scan/icg_model.v \
	  $(SCAN_MODELS) $(SRAM_MODELS) $(SCAN_TILE_WORK)/final.v $(SCAN_CLUSTER_WORK)/final.v > $@.run 2>&1
	chain=$$(awk -F'\t' 'NR == 2 { print $$1 }' $(SCAN_CLUSTER_ADDED) | tr -dc '0-9'); test -n "$$chain" \
	  && grep -q "scan shift: chain $$chain bit" $@.run && grep -m 3 "scan shift: chain $$chain bit" $@.run
	mv $@.run $@
