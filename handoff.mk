# hand-off views under build/views/LEVEL/REVISION, each read back once by the program that consumes it
PYTHON_EXE ?= python3
VIEWS_LEVELS := topaz_tile topaz_cluster
VIEWS_TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
VIEWS_MODELS := func_slow func_typical func_fast shift_slow
# the kit gives its SRAM macros a LEF and no layout, so their GDS cells are empty
VIEWS_GDS_EMPTY := fakeram*
# the SDC's read-back reaches sta by its full name, with only the system's folders on its PATH
VIEWS_STA := $(or $(shell command -v sta),sta)
VIEWS_CLEAN_ENV := env -i PATH=/usr/bin:/bin
VIEWS_BLOCKS_topaz_tile := fakeram_256x128:4 fakeram_256x64:1 fakeram7_256x32:2
VIEWS_BLOCKS_topaz_cluster := topaz_tile:6
VIEWS_CELL_LEFS := $(VIEWS_TECH_LEF) $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

views_gds = $(if $(filter B0,$(2)),$(call b0_work,$(1)),$(if $(filter B1,$(2)),$(call b1_work,$(1)),$(FLOW_WORK)/$(1)))/final.gds
views_constraints = constraints/$(1)$(if $(filter B0 B1,$(2)),_b0).$(3).sdc
views_driver_lib = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))_nldm_220122.lib.gz
views_pins = $(if $(filter B0 B1,$(2)),$(call views_dir,$(1),$(2))/pin_order.csv,doc/pin_order_$(1).csv)
views_lefs = $(VIEWS_CELL_LEFS) $(if $(filter topaz_cluster,$(1)),$(call views_dir,topaz_tile,$(2))/topaz_tile.lef,\
  $(foreach block,$(VIEWS_BLOCKS_topaz_tile),$(LEF_DIR)/$(word 1,$(subst :, ,$(block))).lef))
views_sta_libs = $(if $(filter fast,$(4)),$(FLAT_FAST_LIBS),$(FLAT_SLOW_LIBS)) \
  $(if $(filter topaz_cluster,$(1)),$(call views_dir,topaz_tile,$(2))/topaz_tile_$(if $(filter fast,$(4)),func,$(3))_$(4).lib)
views_files = $(addprefix $(call views_dir,$(1),$(2))/,$(1).gds $(1).lef $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc \
  $(foreach model,$(VIEWS_MODELS),$(1)_$(model).lib) $(if $(filter topaz_cluster,$(1)),topaz_tile.v) \
  logs/readback_gds.log logs/readback_netlist.log $(foreach model,$(VIEWS_MODELS),logs/readback_model_$(model).log) \
  logs/readback_sdc_func.log logs/readback_sdc_shift.log) \
  $(call views_pins,$(1),$(2))

# GDS and constraints of level $(1) at revision $(2), and the read-backs of its views
define views_level
$(call views_dir,$(1),$(2))/$(1).gds: $(call views_gds,$(1),$(2)) flow/gds_dates.py
	@mkdir -p $$(@D)
	cp $$< $$@
	python3 flow/gds_dates.py --check $$@

$(call views_dir,$(1),$(2))/logs/readback_gds.log: $(call views_dir,$(1),$(2))/$(1).gds $(call views_dir,$(1),$(2))/$(1).lef \
  flow/gds_readback.py flow/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/gds_readback.py --gds $$< --lef $(call views_dir,$(1),$(2))/$(1).lef --macro $(1) \
	  --allow-empty '$(VIEWS_GDS_EMPTY)' > $$@.run 2>&1 || { cat $$@.run; exit 1; }
	mv $$@.run $$@

$(call views_dir,$(1),$(2))/logs/readback_netlist.log: $(addprefix $(call views_dir,$(1),$(2))/,$(1).v $(1).spef $(1).func.sdc) \
  $(call views_pins,$(1),$(2)) $(if $(filter topaz_cluster,$(1)),$(call views_dir,topaz_tile,$(2))/topaz_tile_func_slow.lib) \
  flow/scripts/readback_netlist.tcl flow/scripts/port_slack.tcl
	@mkdir -p $$(@D)
	READBACK_DESIGN=$(1) READBACK_BLOCKS="$(VIEWS_BLOCKS_$(1))" \
	  READBACK_NETLIST=$(call views_dir,$(1),$(2))/$(1).v READBACK_SPEF=$(call views_dir,$(1),$(2))/$(1).spef \
	  READBACK_SDC=$(call views_dir,$(1),$(2))/$(1).func.sdc READBACK_PINS=$(call views_pins,$(1),$(2)) \
	  READBACK_LIBS="$(FLAT_SLOW_LIBS) $(if $(filter topaz_cluster,$(1)),$(call views_dir,topaz_tile,$(2))/topaz_tile_func_slow.lib)" \
	  sta -no_splash -exit flow/scripts/readback_netlist.tcl > $$@.run 2>&1 || { tail -30 $$@.run; exit 1; }
	mv $$@.run $$@

$(foreach model,$(VIEWS_MODELS),$(eval $(call views_model_readback,$(1),$(2),$(model),$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))
$(foreach mode,func shift,$(eval $(call views_sdc,$(1),$(2),$(mode))))
endef

# SDC of level $(1) at revision $(2) in mode $(3), written by the timer after the sign-off's helper has picked
# the reference registers at the slow corner, with the port slacks of the project's constraints at slow and
# fast, and read back in a session that has no path to the sign-off installation
define views_sdc
$(call views_dir,$(1),$(2))/$(1).$(3).sdc $(call views_work,$(1),$(2))/$(1).$(3).slow.tsv &: $(call views_constraints,$(1),$(2),$(3)) \
  constraints/$(1).$(3).sdc $(addprefix $(call views_dir,$(1),$(2))/,$(1).v $(1).spef) $(filter $(VIEWS_DIR)/%,$(call views_sta_libs,$(1),$(2),$(3),slow) $(call views_lefs,$(1),$(2))) \
  flow/scripts/write_sdc.tcl flow/scripts/port_slack.tcl
	@mkdir -p $$(@D)/logs $(call views_work,$(1),$(2))
	SDC_DESIGN=$(1) SDC_CORNER=slow SDC_LEFS="$(call views_lefs,$(1),$(2))" SDC_CONSTRAINTS=$(call views_constraints,$(1),$(2),$(3)) SDC_LIBS="$(call views_sta_libs,$(1),$(2),$(3),slow)" \
	  SDC_NETLIST=$(call views_dir,$(1),$(2))/$(1).v SDC_SPEF=$(call views_dir,$(1),$(2))/$(1).spef \
	  SDC_OUT=$(call views_dir,$(1),$(2))/$(1).$(3).sdc SDC_PORTS=$(call views_work,$(1),$(2))/$(1).$(3).slow.tsv \
	  openroad -exit -no_init -threads 1 flow/scripts/write_sdc.tcl > $(call views_dir,$(1),$(2))/logs/write_sdc_$(3).log 2>&1 \
	  || { tail -30 $(call views_dir,$(1),$(2))/logs/write_sdc_$(3).log; exit 1; }

$(call views_work,$(1),$(2))/$(1).$(3).fast.sdc $(call views_work,$(1),$(2))/$(1).$(3).fast.tsv &: $(call views_constraints,$(1),$(2),$(3)) \
  constraints/$(1).$(3).sdc $(addprefix $(call views_dir,$(1),$(2))/,$(1).v $(1).spef) $(filter $(VIEWS_DIR)/%,$(call views_sta_libs,$(1),$(2),$(3),fast) $(call views_lefs,$(1),$(2))) \
  flow/scripts/write_sdc.tcl flow/scripts/port_slack.tcl
	@mkdir -p $$(@D)
	SDC_DESIGN=$(1) SDC_CORNER=fast SDC_LEFS="$(call views_lefs,$(1),$(2))" SDC_CONSTRAINTS=$(call views_constraints,$(1),$(2),$(3)) SDC_LIBS="$(call views_sta_libs,$(1),$(2),$(3),fast)" \
	  SDC_NETLIST=$(call views_dir,$(1),$(2))/$(1).v SDC_SPEF=$(call views_dir,$(1),$(2))/$(1).spef \
	  SDC_OUT=$(call views_work,$(1),$(2))/$(1).$(3).fast.sdc SDC_PORTS=$(call views_work,$(1),$(2))/$(1).$(3).fast.tsv \
	  openroad -exit -no_init -threads 1 flow/scripts/write_sdc.tcl > $(call views_work,$(1),$(2))/write_sdc_$(3)_fast.log 2>&1 \
	  || { tail -30 $(call views_work,$(1),$(2))/write_sdc_$(3)_fast.log; exit 1; }

$(call views_dir,$(1),$(2))/logs/readback_sdc_$(3).log: $(call views_dir,$(1),$(2))/$(1).$(3).sdc \
  $(foreach corner,slow fast,$(call views_work,$(1),$(2))/$(1).$(3).$(corner).tsv $(filter $(VIEWS_DIR)/%,$(call views_sta_libs,$(1),$(2),$(3),$(corner)))) \
  $(addprefix $(call views_dir,$(1),$(2))/,$(1).v $(1).spef) flow/scripts/readback_sdc.tcl flow/scripts/port_slack.tcl
	@mkdir -p $$(@D)
	$(VIEWS_CLEAN_ENV) READBACK_DESIGN=$(1) READBACK_SDC=$$< READBACK_CORNERS="slow fast" \
	  READBACK_LIBS_slow="$(call views_sta_libs,$(1),$(2),$(3),slow)" READBACK_LIBS_fast="$(call views_sta_libs,$(1),$(2),$(3),fast)" \
	  READBACK_NETLIST=$(call views_dir,$(1),$(2))/$(1).v READBACK_SPEF=$(call views_dir,$(1),$(2))/$(1).spef \
	  READBACK_PORTS_slow=$(call views_work,$(1),$(2))/$(1).$(3).slow.tsv READBACK_PORTS_fast=$(call views_work,$(1),$(2))/$(1).$(3).fast.tsv \
	  READBACK_REWRITE=$(call views_work,$(1),$(2))/$(1).$(3).reread.sdc \
	  $(VIEWS_STA) -no_init -no_splash -exit flow/scripts/readback_sdc.tcl > $$@.run 2>&1 || { tail -30 $$@.run; exit 1; }
	mv $$@.run $$@
endef

# the wrapper read-back of the model of level $(1), revision $(2), named $(3), in mode $(4) at corner $(5); the model
# has neither the reference registers nor the clock tree, so it takes the SDC without reference pins and propagated clocks
define views_model_readback
$(call views_dir,$(1),$(2))/logs/readback_model_$(3).log: $(addprefix $(call views_dir,$(1),$(2))/,$(1)_$(3).lib $(1).lef $(1).$(4).sdc) \
  flow/scripts/readback_model.tcl flow/scripts/port_slack.tcl
	@mkdir -p $$(@D)
	sed -e '/^current_design /d' -e '/^set_propagated_clock /d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' \
	  $(call views_dir,$(1),$(2))/$(1).$(4).sdc > $$(@:.log=.sdc)
	READBACK_DESIGN=$(1) READBACK_MODEL=$$< READBACK_TECH_LEF=$(VIEWS_TECH_LEF) READBACK_LEF=$(call views_dir,$(1),$(2))/$(1).lef \
	  READBACK_LIBS="$(call views_driver_lib,$(5)) $(MACRO_LIBS)" READBACK_SDC=$$(@:.log=.sdc) \
	  READBACK_WRAPPER=$$(@:.log=.v) openroad -exit -no_init -threads 1 flow/scripts/readback_model.tcl > $$@.run 2>&1 \
	  || { tail -30 $$@.run; exit 1; }
	mv $$@.run $$@
endef

# the tile's abstract at revision $(1), copied
define views_tile
$(call views_dir,topaz_tile,$(1))/topaz_tile_func_%.lib: $(call views_tile_abstract,$(1))/topaz_tile_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(call views_dir,topaz_tile,$(1))/topaz_tile.lef: $(call views_tile_abstract,$(1))/topaz_tile.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(call views_dir,topaz_tile,$(1))/topaz_tile.v $(call views_dir,topaz_tile,$(1))/topaz_tile.spef: $(call views_tile_abstract,$(1))/topaz_tile_slow.lib
	@mkdir -p $$(@D)
	cp $(call views_tile_abstract,$(1))/$$(@F) $$@

$(call views_dir,topaz_cluster,$(1))/topaz_tile.v: $(call views_dir,topaz_tile,$(1))/topaz_tile.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach revision,A0 B0 B1,$(eval $(call views_tile,$(revision)))$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level),$(revision)))))

# pin order table of level $(1), committed from A0, and B0 and B1 held to it
define views_pin_order
doc/pin_order_$(1).csv: $(call views_dir,$(1),A0)/$(1).lef flow/pin_order.py
	python3 flow/pin_order.py --lef $$< --macro $(1) --out $$@

$(call views_dir,$(1),B0)/pin_order.csv: $(call views_dir,$(1),B0)/$(1).lef doc/pin_order_$(1).csv flow/pin_order.py
	python3 flow/pin_order.py --lef $$< --macro $(1) --out $$@.new
	@diff doc/pin_order_$(1).csv $$@.new || { echo "views: the B0 pins of $(1) differ from A0"; exit 1; }
	mv $$@.new $$@

# B1 changes metal inside the level only, so its abstract is B0's
$(call views_dir,$(1),B1)/pin_order.csv: $(call views_dir,$(1),B1)/$(1).lef $(call views_dir,$(1),B0)/$(1).lef doc/pin_order_$(1).csv flow/pin_order.py
	python3 flow/pin_order.py --lef $$< --macro $(1) --out $$@.new
	@diff doc/pin_order_$(1).csv $$@.new || { echo "views: the B1 pins of $(1) differ from A0"; exit 1; }
	@cmp $$< $(call views_dir,$(1),B0)/$(1).lef || { echo "views: the B1 abstract of $(1) differs from B0's"; exit 1; }
	mv $$@.new $$@
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_pin_order,$(level))))

.PHONY: views views-a0 views-b0 views-b1 views-selftest
views-a0: $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level),A0))
views-b0: $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level),B0))
views-b1: $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level),B1))
views: views-a0 views-b0 views-b1
	@for log in $(foreach revision,A0 B0 B1,$(foreach model,$(VIEWS_MODELS),\
	  $(call views_dir,topaz_cluster,$(revision))/logs/readback_model_$(model).log)); do \
	  sed -n "s|^readback: clock|$$log: clock|p" $$log; done

# each read-back once on a bad copy of the A0 tile's views: a LEF without a pin, a GDS past its
# outline with an empty child cell and dated headers, a SPEF without some nets, and functional SDCs that
# source the helper, lack a comment, take a register 13 ps after the mean as reference, leave a port without
# delays, hold a constraint that the timer ignores or do not say that they are generated. The SDC read-back
# also runs once with the sign-off on its PATH and Tcl library path, and the SDC writer once on constraints
# with an uncommented exception, an exception that a later one replaces and a constraint that the timer ignores
VIEWS_BAD := $(VIEWS_DIR)/selftest
VIEWS_GOOD := $(call views_dir,topaz_tile,A0)
VIEWS_LATE_PIN := u_ser.g_row[0].stored[39]$$_DFF_P_/CLK
views_bad_sdc = $(VIEWS_CLEAN_ENV) $(2) READBACK_DESIGN=topaz_tile READBACK_SDC=$(1) READBACK_CORNERS=slow \
  READBACK_LIBS_slow="$(call views_sta_libs,topaz_tile,A0,func,slow)" READBACK_NETLIST=$(VIEWS_GOOD)/topaz_tile.v \
  READBACK_SPEF=$(VIEWS_GOOD)/topaz_tile.spef READBACK_PORTS_slow=$(call views_work,topaz_tile,A0)/topaz_tile.func.slow.tsv \
  READBACK_REWRITE=$(VIEWS_BAD)/reread.sdc $(VIEWS_STA) -no_init -no_splash -exit flow/scripts/readback_sdc.tcl
views-selftest: $(call views_files,topaz_tile,A0)
	@mkdir -p $(VIEWS_BAD)
	python3 tests/views/bad_views.py drop-pin --pin tin_valid $(VIEWS_GOOD)/topaz_tile.lef $(VIEWS_BAD)/topaz_tile.lef
	! READBACK_DESIGN=topaz_tile READBACK_MODEL=$(VIEWS_GOOD)/topaz_tile_func_slow.lib READBACK_TECH_LEF=$(VIEWS_TECH_LEF) \
	  READBACK_LEF=$(VIEWS_BAD)/topaz_tile.lef READBACK_LIBS="$(call views_driver_lib,slow) $(MACRO_LIBS)" \
	  READBACK_SDC=$(VIEWS_GOOD)/topaz_tile.func.sdc READBACK_WRAPPER=$(VIEWS_BAD)/wrapper.v \
	  openroad -exit -no_init -threads 1 flow/scripts/readback_model.tcl > $(VIEWS_BAD)/readback_model.log 2>&1
	grep "readback: mismatch: tin_valid (input) is in the model only" $(VIEWS_BAD)/readback_model.log
	python3 flow/pin_order.py --lef $(VIEWS_BAD)/topaz_tile.lef --macro topaz_tile --out $(VIEWS_BAD)/pin_order.csv
	! diff -q doc/pin_order_topaz_tile.csv $(VIEWS_BAD)/pin_order.csv
	$(PYTHON_EXE) tests/views/bad_views.py grow-gds $(VIEWS_GOOD)/topaz_tile.gds $(VIEWS_BAD)/topaz_tile.gds
	! python3 flow/gds_dates.py --check $(VIEWS_BAD)/topaz_tile.gds > $(VIEWS_BAD)/gds_dates.log
	grep "headers carry a date" $(VIEWS_BAD)/gds_dates.log
	! $(PYTHON_EXE) flow/gds_readback.py --gds $(VIEWS_BAD)/topaz_tile.gds --lef $(VIEWS_GOOD)/topaz_tile.lef --macro topaz_tile \
	  --allow-empty '$(VIEWS_GDS_EMPTY)' > $(VIEWS_BAD)/readback_gds.log 2>&1
	grep "is not the LEF outline" $(VIEWS_BAD)/readback_gds.log
	grep "child cell views_selftest_empty is empty" $(VIEWS_BAD)/readback_gds.log
	python3 tests/views/bad_views.py drop-nets --count 50 $(VIEWS_GOOD)/topaz_tile.spef $(VIEWS_BAD)/topaz_tile.spef
	! READBACK_DESIGN=topaz_tile READBACK_BLOCKS="$(VIEWS_BLOCKS_topaz_tile)" READBACK_NETLIST=$(VIEWS_GOOD)/topaz_tile.v READBACK_SPEF=$(VIEWS_BAD)/topaz_tile.spef \
	  READBACK_SDC=$(VIEWS_GOOD)/topaz_tile.func.sdc READBACK_PINS=doc/pin_order_topaz_tile.csv READBACK_LIBS="$(FLAT_SLOW_LIBS)" \
	  sta -no_splash -exit flow/scripts/readback_netlist.tcl > $(VIEWS_BAD)/readback_netlist.log 2>&1
	grep "the SPEF misses [0-9]* nets" $(VIEWS_BAD)/readback_netlist.log
	python3 tests/views/bad_views.py sdc-source $(VIEWS_GOOD)/topaz_tile.func.sdc $(VIEWS_BAD)/source.sdc
	! $(call views_bad_sdc,$(VIEWS_BAD)/source.sdc) > $(VIEWS_BAD)/readback_sdc_source.log 2>&1
	grep "line [0-9]* sources a file" $(VIEWS_BAD)/readback_sdc_source.log
	! $(call views_bad_sdc,$(VIEWS_GOOD)/topaz_tile.func.sdc,PATH=/opt/signoff/bin:/usr/bin:/bin TCLLIBPATH=/opt/signoff) \
	  > $(VIEWS_BAD)/readback_sdc_path.log 2>&1
	grep "the session reaches the sign-off installation: PATH holds /opt/signoff, TCLLIBPATH holds /opt/signoff" \
	  $(VIEWS_BAD)/readback_sdc_path.log
	sed 1d $(VIEWS_GOOD)/topaz_tile.func.sdc > $(VIEWS_BAD)/unmarked.sdc
	! $(call views_bad_sdc,$(VIEWS_BAD)/unmarked.sdc) > $(VIEWS_BAD)/readback_sdc_unmarked.log 2>&1
	grep "line 1 does not say that the file is generated" $(VIEWS_BAD)/readback_sdc_unmarked.log
	python3 tests/views/bad_views.py sdc-uncomment $(VIEWS_GOOD)/topaz_tile.func.sdc $(VIEWS_BAD)/uncommented.sdc
	! $(call views_bad_sdc,$(VIEWS_BAD)/uncommented.sdc) > $(VIEWS_BAD)/readback_sdc_uncommented.log 2>&1
	grep "set_case_analysis, has no comment" $(VIEWS_BAD)/readback_sdc_uncommented.log
	python3 tests/views/bad_views.py sdc-reference --pin '$(VIEWS_LATE_PIN)' $(VIEWS_GOOD)/topaz_tile.func.sdc $(VIEWS_BAD)/reference.sdc
	! $(call views_bad_sdc,$(VIEWS_BAD)/reference.sdc) > $(VIEWS_BAD)/readback_sdc_reference.log 2>&1
	grep -m 1 "slow: slack differs: port" $(VIEWS_BAD)/readback_sdc_reference.log
	python3 tests/views/bad_views.py sdc-drop-port --port tin_valid $(VIEWS_GOOD)/topaz_tile.func.sdc $(VIEWS_BAD)/untimed.sdc
	! $(call views_bad_sdc,$(VIEWS_BAD)/untimed.sdc) > $(VIEWS_BAD)/readback_sdc_untimed.log 2>&1
	grep "slow: timed differently: port tin_valid setup: untimed against" $(VIEWS_BAD)/readback_sdc_untimed.log
	python3 tests/views/bad_views.py sdc-append --text 'set_ideal_network [get_ports {scan_en}]' \
	  $(VIEWS_GOOD)/topaz_tile.func.sdc $(VIEWS_BAD)/ignored.sdc
	! $(call views_bad_sdc,$(VIEWS_BAD)/ignored.sdc) > $(VIEWS_BAD)/readback_sdc_ignored.log 2>&1
	grep "lost on reading: set_ideal_network" $(VIEWS_BAD)/readback_sdc_ignored.log
	! SDC_DESIGN=topaz_tile SDC_CORNER=slow SDC_LEFS="$(call views_lefs,topaz_tile,A0)" SDC_CONSTRAINTS=tests/views/tile_bad.func.sdc \
	  SDC_LIBS="$(call views_sta_libs,topaz_tile,A0,func,slow)" SDC_NETLIST=$(VIEWS_GOOD)/topaz_tile.v SDC_SPEF=$(VIEWS_GOOD)/topaz_tile.spef \
	  SDC_OUT=$(VIEWS_BAD)/written.sdc SDC_PORTS=$(VIEWS_BAD)/written.tsv \
	  openroad -exit -no_init -threads 1 flow/scripts/write_sdc.tcl > $(VIEWS_BAD)/write_sdc.log 2>&1
	grep "no commented constraint in tests/views/tile_bad.func.sdc gives 'set_false_path -hold" $(VIEWS_BAD)/write_sdc.log
	grep "'set_max_delay 500 -from \[get_ports rst_n\]' is not in the timer's constraints" $(VIEWS_BAD)/write_sdc.log
	grep "the timer wrote no set_ideal_network" $(VIEWS_BAD)/write_sdc.log
	@echo "views-selftest: the bad LEF, pin table, GDS, GDS dates, SPEF, SDCs and constraints are refused"
