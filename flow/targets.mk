# Own target checks of rtxq

TARGETS_STAGE ?= 4_cts
TARGETS_OUT ?= build/targets
TARGETS_THREADS ?= 4

.PHONY: targets

# Check the targets that signoff does not measure. TARGETS_SPEF, or
# TARGETS_SPEF_SLOW and TARGETS_SPEF_FAST together, replace the estimated
# parasitics. The database is not a prerequisite, so that the check never
# rebuilds it.
targets:
	@mkdir -p $(TARGETS_OUT)
	@echo "== own target checks on $(RTXQ_BUILD)/$(TARGETS_STAGE).odb"
	RTXQ_BUILD=$(RTXQ_BUILD) TARGETS_STAGE=$(TARGETS_STAGE) TARGETS_OUT=$(TARGETS_OUT) FLOW_THREADS=$(TARGETS_THREADS) \
		openroad -exit -no_init -threads $(TARGETS_THREADS) -log $(TARGETS_OUT)/check_targets_$(TARGETS_STAGE).log \
		flow/scripts/check_targets.tcl
