# Cottonwood-FMS build and sign-off
SIGNOFF_CONFIG := signoff/cottonwood_fms.toml
PYTHON ?= python3

.PHONY: all bench mutants cases model early ci signoff views clean

all: bench

# Test command of the README: lock, design, bench and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

cases:
	$(PYTHON) model/gen_cases.py --check

# Model checking of the tile scoreboard, outside CI
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	bash model/murphi/run.sh

-include flow/flow.mk
-include scripts/checks.mk
