# hand-off views that laypnr writes from the routed databases, one session each
VIEWS_DIR ?= build/views
VIEWS_CORES ?= 3

views_dir = $(VIEWS_DIR)/$(1)/$(2)
views_work = $(VIEWS_DIR)/work/$(1)_$(2)
views_db = $(if $(filter B0,$(2)),$(call b0_results,$(1)),$(if $(filter B1,$(2)),$(call b1_results,$(1)),$(call flow_results,$(1))))/6_final.odb
views_tile_abstract = $(if $(filter B0,$(1)),$(B0_TILE_ABSTRACT),$(if $(filter B1,$(1)),$(B1_TILE_ABSTRACT),$(TILE_ABSTRACT)))
views_kit_libs = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))_NLDM_LIB_FILES
views_upper = $(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(1))))

views_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(call views_work,$(1),$(2)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(VIEWS_CORES) SYNTH_NETLIST_FILES=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' TILE_ABSTRACT=$(call views_tile_abstract,$(2)) run

# abstract, netlist and parasitics of the cluster at revision $(1)
define views_abstract
$(call views_dir,topaz_cluster,$(1))/topaz_cluster.spef: $(call views_db,topaz_cluster,$(1)) flow/scripts/level_abstract.tcl
	@mkdir -p $$(@D)/logs
	$$(call views_call,topaz_cluster,$(1)) RUN_SCRIPT=flow/scripts/level_abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  VIEW_DB=$$< VIEW_DIR=$$(@D) > $$(@D)/logs/abstract.log 2>&1 || { tail -20 $$(@D)/logs/abstract.log; exit 1; }
	@test -s $$(@D)/topaz_cluster.lef && test -s $$(@D)/topaz_cluster.v

$(call views_dir,topaz_cluster,$(1))/topaz_cluster.lef $(call views_dir,topaz_cluster,$(1))/topaz_cluster.v: \
  $(call views_dir,topaz_cluster,$(1))/topaz_cluster.spef
endef

# timing model of level $(1) at revision $(2) in mode $(3) at corner $(4), without set_driving_cell,
# which would count into every arc; the cluster reads the tile's model $(5) of the same corner
define views_model
$(call views_dir,$(1),$(2))/$(1)_$(3)_$(4).lib: $(call views_db,$(1),$(2)) $(call views_dir,$(1),$(2))/$(1).spef \
  $(call views_dir,$(1),$(2))/$(1).$(3).sdc flow/scripts/level_model.tcl $(5)
	@mkdir -p $$(@D)/logs $(call views_work,$(1),$(2))
	grep -v set_driving_cell $(call views_dir,$(1),$(2))/$(1).$(3).sdc > $(call views_work,$(1),$(2))/$(1)_$(3)_$(4).sdc
	$$(call views_call,$(1),$(2)) RUN_SCRIPT=flow/scripts/level_model.tcl RUN_LOG_NAME_STEM=model_$(3)_$(4) CORNERS=$(4) \
	  $(if $(5),$(call views_upper,$(4))_LIB_FILES='$$$$($(call views_kit_libs,$(4))) $(5)') \
	  VIEW_DB=$(call views_db,$(1),$(2)) VIEW_SPEF=$(call views_dir,$(1),$(2))/$(1).spef \
	  VIEW_SDC=$(call views_work,$(1),$(2))/$(1)_$(3)_$(4).sdc VIEW_LIB=$$@ \
	  > $$(@D)/logs/model_$(3)_$(4).log 2>&1 || { tail -20 $$(@D)/logs/model_$(3)_$(4).log; exit 1; }
	@test -s $$@
endef

# the tile's functional models are its abstract's; its scan shift model and all the cluster's are made here
$(foreach revision,A0 B0 B1,\
  $(eval $(call views_abstract,$(revision)))\
  $(eval $(call views_model,topaz_tile,$(revision),shift,slow,))\
  $(foreach corner,slow typical fast,\
    $(eval $(call views_model,topaz_cluster,$(revision),func,$(corner),$(call views_tile_abstract,$(revision))/topaz_tile_$(corner).lib)))\
  $(eval $(call views_model,topaz_cluster,$(revision),shift,slow,$(call views_dir,topaz_tile,$(revision))/topaz_tile_shift_slow.lib)))
