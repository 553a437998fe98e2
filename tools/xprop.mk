# four-state simulation of the cluster RTL in poppy from an unknown state through both resets
FLOW_HOME ?= /opt/orfs/flow
XPROP_WORK := build/xprop
# the RTL's own files, or a patched copy of them in another folder
XPROP_RTL_DIR ?= rtl
XPROP_RTL := $(patsubst rtl/%,$(XPROP_RTL_DIR)/%,rtl/topaz_pkg.sv $(filter-out rtl/topaz_pkg.sv,$(sort $(wildcard rtl/*.sv))))
XPROP_BENCH := tests/xprop/xprop_reset_tb.sv tests/scan/icg_model.v
XPROP_SRAMS := $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(XPROP_WORK)/$(sram).v)
XPROP_SIM = poppy sim -nospecify --top xprop_reset_tb --seed 1

.PHONY: check-xprop-reset selftest-xprop-reset

# the kit's models OR a written word into the old one, so the copies write it plainly
$(XPROP_WORK)/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@

check-xprop-reset: $(XPROP_SRAMS) $(XPROP_RTL)
	@mkdir -p $(XPROP_WORK)
	$(XPROP_SIM) $(XPROP_RTL) $(XPROP_SRAMS) $(XPROP_BENCH) > $(XPROP_WORK)/xprop_reset.log 2>&1 \
	  || { tail -30 $(XPROP_WORK)/xprop_reset.log; exit 1; }
	grep "^xprop reset: PASS" $(XPROP_WORK)/xprop_reset.log

# a register slice whose valid has lost its reset must leave m_axis_tvalid unknown
selftest-xprop-reset: $(XPROP_SRAMS) $(XPROP_RTL)
	@mkdir -p $(XPROP_WORK)
	! $(XPROP_SIM) $(subst $(XPROP_RTL_DIR)/topaz_slice.sv,tests/cases/checks/xprop/topaz_slice.sv,$(XPROP_RTL)) \
	  $(XPROP_SRAMS) $(XPROP_BENCH) > $(XPROP_WORK)/xprop_reset_bad.log 2>&1
	grep -q "^xprop reset: m_axis_tvalid is x" $(XPROP_WORK)/xprop_reset_bad.log
	grep "^xprop reset: FAIL" $(XPROP_WORK)/xprop_reset_bad.log
