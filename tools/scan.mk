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
$(SCAN_WORK)/topaz_tile_lengths.hex: $(TILE_CHAINS)
	@mkdir -p $(@D)
	awk '$$1 ~ /^[0-9]+$$/ && $$3 ~ /^[0-9]+$$/ { length_of[$$1] = $$3; count++ } \
	  END { for (chain = 0; chain < count; chain++) printf "%x\n", length_of[chain] }' $< > $@

$(SCAN_WORK)/topaz_cluster_lengths.hex: $(TILE_CHAINS) $(CLUSTER_CHAINS)
	@mkdir -p $(@D)
	awk 'FNR == 1 { file++ } $$1 ~ /^[0-9]+$$/ && $$3 ~ /^[0-9]+$$/ { if (file == 1) tile[$$1] = $$3; else own[$$1] = $$3 } \
	  END { for (chain = 0; chain < 32; chain++) printf "%x\n", (chain < 24) ? tile[chain % 4] : own[chain] }' $^ > $@

$(SCAN_WORK)/topaz_tile.log: $(SCAN_TILE_WORK)/final.def $(SCAN_WORK)/topaz_tile_lengths.hex $(SCAN_MODELS) tests/scan/scan_shift_tb.sv tests/scan/icg_model.v
	$(SCAN_SIM) +lengths=$(SCAN_WORK)/topaz_tile_lengths.hex tests/scan/scan_shift_tb.sv tests/scan/icg_model.v \
	  $(SCAN_MODELS) $(SRAM_MODELS) $(SCAN_TILE_WORK)/final.v > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	grep -q "^scan shift: 4 chains" $@.run
	mv $@.run $@

$(SCAN_WORK)/topaz_cluster.log: $(SCAN_CLUSTER_WORK)/final.def $(SCAN_TILE_WORK)/final.def $(SCAN_WORK)/topaz_cluster_lengths.hex $(SCAN_MODELS) tests/scan/scan_shift_tb.sv tests/scan/icg_model.v
	$(SCAN_SIM) -DCLUSTER +lengths=$(SCAN_WORK)/topaz_cluster_lengths.hex tests/scan/scan_shift_tb.sv tests/scan/icg_model.v \
	  $(SCAN_MODELS) $(SRAM_MODELS) $(SCAN_TILE_WORK)/final.v $(SCAN_CLUSTER_WORK)/final.v > $@.run 2>&1 \
	  || { tail -20 $@.run; exit 1; }
	grep -q "^scan shift: 32 chains" $@.run
	mv $@.run $@

# the same bench must fail on a tile netlist with one chain cut
$(SCAN_WORK)/broken_tile.log: $(SCAN_TILE_WORK)/final.def $(SCAN_WORK)/topaz_tile_lengths.hex $(SCAN_MODELS) tests/scan/scan_shift_tb.sv tests/scan/icg_model.v tests/scan/break_chain.py
	python3 tests/scan/break_chain.py $(SCAN_TILE_WORK)/final.v $(SCAN_WORK)/broken_tile.v
	! $(SCAN_SIM) +lengths=$(SCAN_WORK)/topaz_tile_lengths.hex tests/scan/scan_shift_tb.sv tests/scan/icg_model.v \
	  $(SCAN_MODELS) $(SRAM_MODELS) $(SCAN_WORK)/broken_tile.v > $@.run 2>&1
	grep -q "scan shift: chain" $@.run
	mv $@.run $@
