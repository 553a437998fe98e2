# revision B1: the patched copy of the RTL, model, testbench and cases
B1_WORK := build/eco-b1
B1_SRC := $(B1_WORK)/src
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))
B1_STAMP := $(B1_SRC)/.applied
B1_RTL_FILES := $(addprefix $(B1_SRC)/,$(RTL_FILES))

# the copy is written again only where its content changes, so the files below follow content
$(B1_STAMP): $(B1_PATCHES) eco/apply.py $(shell find rtl tb model tests -type f -not -name '*.pyc')
	python3 eco/apply.py --out $(B1_SRC) --folders rtl tb model tests --patches $(B1_PATCHES)
	@touch $@
$(B1_RTL_FILES): $(B1_STAMP) ;

.PHONY: b1-sources b1-bench
b1-sources: $(B1_STAMP)

# the bench of both levels on the patched RTL, while working
b1-bench: b1-sources
	signoff run signoff/topaz_cluster_b1.toml --only lock,design,bench --out $(B1_WORK)/bench-topaz_cluster
	signoff run signoff/topaz_tile_b1.toml --only lock,design,bench --out $(B1_WORK)/bench-topaz_tile
