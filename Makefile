# Cottonwood-FMS build and sign-off
SIGNOFF_CONFIG := signoff/cottonwood_fms.toml
PYTHON ?= python3

.PHONY: all bench mutants cases model ci-test ci-flow ci-early signoff own-checks

all: bench

# Lock, design and bench while working
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# CI, in three parts that .ci/run starts
PLACED_GP := build/orfs/results/asap7/cottonwood_fms/base/3_3_place_gp.odb

# Test command of the README: lock, design, bench, coverage and mutants, and
# the whole read loop measured on the RTL and on a copy with a stage more
ci-test: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_test
	$(MAKE) read-loop read-loop-bad

ci-flow:
	$(MAKE) ci-place

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP) -j 6 --out build/signoff/ci_early
	$(MAKE) check-floorplan-bad FLOW_ODB=3_3_place_gp.odb

cases:
	$(PYTHON) model/gen_cases.py --check

# The whole level from a clean checkout: the flow to GDS, the project's own
# checks and the hand-off views with their check, then every check of signoff
signoff: flow-final
	$(MAKE) own-checks
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) -j 8

own-checks:
	$(MAKE) four-state
	$(MAKE) scan-flush
	$(MAKE) figures
	$(MAKE) checks-bad

# Model checking of the tile scoreboard, outside CI
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	bash model/murphi/run.sh

-include flow/flow.mk
-include flow/views.mk
-include flow/tables.mk
-include scripts/checks.mk
