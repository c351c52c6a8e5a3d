# Own target checks of rtxq

TARGETS_STAGE ?= 4_cts
TARGETS_OUT ?= build/targets
TARGETS_THREADS ?= 4

.PHONY: targets

# Check the targets that signoff does not measure, on stage $(1), with any
# further settings in $(2). TARGETS_SPEF, or TARGETS_SPEF_SLOW and
# TARGETS_SPEF_FAST together, replace the estimated parasitics. The check is
# run on every call and never through a stamp, and the database is not a
# prerequisite, so that the check never rebuilds it.
check_targets = mkdir -p $(TARGETS_OUT) && \
	RTXQ_BUILD=$(RTXQ_BUILD) TARGETS_STAGE=$(1) TARGETS_OUT=$(TARGETS_OUT) FLOW_THREADS=$(TARGETS_THREADS) $(2) \
	openroad -exit -no_init -threads $(TARGETS_THREADS) -log $(TARGETS_OUT)/check_targets_$(1).log \
	flow/scripts/check_targets.tcl

targets:
	@echo "== own target checks on $(RTXQ_BUILD)/$(TARGETS_STAGE).odb"
	$(call check_targets,$(TARGETS_STAGE))

# Clock insertion delay and skew by part of the tree, and the hold delay
# cells by the parts that they serve, on the final database
clock_parts = RTXQ_BUILD=$(RTXQ_BUILD) FLOW_THREADS=$(TARGETS_THREADS) openroad -exit -no_init -threads $(TARGETS_THREADS) \
	-log $(RTXQ_BUILD)/logs/clock_parts.log flow/scripts/clock_parts.tcl > /dev/null && cat $(RTXQ_BUILD)/reports/6_final_clock_parts.txt

.PHONY: clock-parts
clock-parts:
	@echo "== clock tree by part on $(RTXQ_BUILD)/6_final.odb"
	$(clock_parts)
