# Receive queue build

SIGNOFF ?= signoff
CONFIG := signoff/rtxq.toml
export TMPDIR ?= /tmp

.PHONY: all ci bench mutants xcheck early signoff help

all: place

include flow/flow.mk
include flow/backend.mk
include model/model.mk

# Run the checks that every landing must pass
ci: ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/ci-function

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

# Four-state simulation: no control output unknown after reset
xcheck:
	tests/xcheck/run.sh

help:
	@echo "make ci       function checks and the flow through placement"
	@echo "make bench    testbench on the RTL"
	@echo "make xcheck   four-state simulation of the control outputs"
	@echo "make place    synthesis, floorplan, power grid and placement"
	@echo "make model    protocol models (needs rumur)"
