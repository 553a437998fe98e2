# revision B1: the patched copy of the RTL, model, testbench and cases
B1_WORK := build/eco-b1
B1_SRC := $(B1_WORK)/src
B1_PATCHES := $(sort $(wildcard eco/b1/*.patch))

.PHONY: b1-sources b1-bench
b1-sources:
	python3 eco/apply.py --out $(B1_SRC) --folders rtl tb model tests --patches $(B1_PATCHES)

# the bench of both levels on the patched RTL, while working
b1-bench: b1-sources
	signoff run signoff/topaz_cluster_b1.toml --only lock,design,bench --out $(B1_WORK)/bench-topaz_cluster
	signoff run signoff/topaz_tile_b1.toml --only lock,design,bench --out $(B1_WORK)/bench-topaz_tile
