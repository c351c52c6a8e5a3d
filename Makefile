# Receive queue build

SIGNOFF ?= signoff
CONFIG := signoff/rtxq.toml
export TMPDIR ?= /tmp

.PHONY: all ci bench mutants xcheck early signoff help

all: place

include flow/flow.mk
include flow/backend.mk
include flow/targets.mk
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

# Whole sign-off of the routed design and the project's own checks. Every
# check runs, and the target fails if any one failed.
signoff: $(RTXQ_BUILD)/6_final.gds views
	@status=0; \
	echo "== scan shift simulation"; tests/scan/run.sh $(RTXQ_BUILD)/6_final.v $(RTXQ_BUILD)/scan_chains.txt || status=1; \
	echo "== four-state simulation"; tests/xcheck/run.sh || status=1; \
	echo "== own targets"; $(MAKE) --no-print-directory targets TARGETS_STAGE=6_final TARGETS_SPEF_SLOW=$(RTXQ_BUILD)/6_final.slow.spef TARGETS_SPEF_FAST=$(RTXQ_BUILD)/6_final.fast.spef || status=1; \
	echo "== sign-off"; $(SIGNOFF) run $(CONFIG) || status=1; \
	exit $$status

help:
	@echo "make ci       function checks and the flow through placement"
	@echo "make bench    testbench on the RTL"
	@echo "make xcheck   four-state simulation of the control outputs"
	@echo "make place    synthesis, floorplan, power grid and placement"
	@echo "make model    protocol models (needs rumur)"
