# checks of every landing, in the order of their cost
CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-bench-b1 ci-flow ci-equivalence ci-early ci-floorplan ci-barred-cells ci-checks

ci: ci-model ci-bench ci-bench-b1 ci-flow ci-equivalence ci-early ci-floorplan ci-checks
	@echo "ci: every step passed"

ci-model:
	python3 -m pytest -q tests/model

# coverage and mutants run at the cluster, whose RTL holds every module of both levels
ci-bench:
	signoff run -j 8 signoff/topaz_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/topaz_cluster-bench
	signoff run signoff/topaz_tile.toml --only lock,design,bench --out $(CI_OUT)/topaz_tile-bench

# the bench of revision B1 on the patched copy of the RTL, model and testbench
ci-bench-b1: b1-sources
	signoff run -j 8 signoff/topaz_cluster_b1.toml --only lock,design,bench --out $(CI_OUT)/topaz_cluster_b1-bench

# the tile through placement, which stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, then the top against the placed tile's views
ci-flow: place-tile place-cluster

ci-equivalence: ci-flow
	$(MAKE) --no-print-directory equivalence-tile

ci-early: ci-flow
	signoff run signoff/topaz_tile.toml --early $(FLOW_WORK)/topaz_tile/placed.def --out $(CI_OUT)/topaz_tile-early
	signoff run signoff/topaz_cluster.toml --early $(FLOW_WORK)/topaz_cluster/placed.def --out $(CI_OUT)/topaz_cluster-early

ci-floorplan: ci-flow check-floorplan check-floorplan-bad ci-barred-cells

# the placed netlists of both levels against the flow's barred masters
ci-barred-cells: ci-flow
	$(MAKE) --no-print-directory check-barred-cells CHECK_STAGE=placed CHECKS_WORK=$(CI_OUT)/checks-placed

# the project's own sign-off scripts, each on its bad input
ci-checks: own-checks-selftest
