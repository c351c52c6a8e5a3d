# Receive queue build

SIGNOFF ?= signoff
CONFIG = signoff/$(RTXQ_TOP).toml
ECO_CONFIG := signoff/rtxq_eco.toml
RTXQ48_BUILD ?= build/rtxq48
RTXQ48 = RTXQ_TOP=rtxq48 RTXQ_BUILD=$(RTXQ48_BUILD)
export TMPDIR ?= /tmp

.PHONY: all ci ci-function ci-function-rtxq48 ci-flow-rtxq48 bench mutants xcheck xcheck48 early reset-data reset-data48 signoff signoff-revisions signoff-rtxq signoff-rtxq48 release handoff handoff-rtxq48 help

all: place

include flow/flow.mk
include flow/backend.mk
include flow/targets.mk
include model/model.mk
include eco/eco.mk

# Run the checks that every landing must pass, as four jobs side by side: the
# function checks and the flow through placement of rtxq and of rtxq48. The
# flows take 4 threads each, because both global placements run while the
# two signoff runs compile the bench, and 8 each would overload 15 cores.
CI_FLOW_THREADS ?= 4
CI_CHECKS = lock,design,bench,mutants,coverage

ci:
	$(MAKE) --no-print-directory -j4 FLOW_THREADS=$(CI_FLOW_THREADS) ci-function ci-function-rtxq48 ci-flow ci-flow-rtxq48

ci-flow-rtxq48:
	$(MAKE) --no-print-directory $(RTXQ48) ci-flow

ci-function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function
	$(reset_data)

ci-function-rtxq48:
	$(SIGNOFF) run signoff/rtxq48.toml --only $(CI_CHECKS) --out build/signoff/ci-function-rtxq48
	$(MAKE) --no-print-directory $(RTXQ48) reset-data

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

# Four-state simulation: no control output unknown after reset
design_file.rtxq = design.json
design_file.rtxq48 = design_rtxq48.json
xcheck_build.rtxq = build/xcheck
xcheck_build.rtxq48 = build/xcheck48
xcheck = XCHECK_BUILD=$(xcheck_build.$(RTXQ_TOP)) tests/xcheck/run.sh $(design_file.$(RTXQ_TOP))
scan_build.rtxq = build/scan
scan_build.rtxq48 = build/scan48

xcheck:
	$(xcheck)

xcheck48:
	$(MAKE) --no-print-directory $(RTXQ48) xcheck

# Reset assertions taken as data by the other clock's registers, both ways
reset_data_build.rtxq = build/reset_data
reset_data_build.rtxq48 = build/reset_data48
reset_data = RESET_DATA_BUILD=$(reset_data_build.$(RTXQ_TOP)) tests/reset_data/run.sh $(design_file.$(RTXQ_TOP))

reset-data:
	$(reset_data)

reset-data48:
	$(MAKE) --no-print-directory $(RTXQ48) reset-data

# Sign-off of both revisions of rtxq and of the derivative rtxq48. The
# derivative builds beside rtxq and its ECO, each chain on its own. Each is
# judged even when one before it fails, and the target fails at the end if
# any one failed.
signoff:
	@$(MAKE) --no-print-directory -k -j2 signoff-revisions signoff-rtxq48 || \
	{ echo "== sign-off of rtxq, rtxq_eco or rtxq48 failed"; exit 1; }

signoff-revisions:
	@status=0; \
	$(MAKE) --no-print-directory -j1 signoff-rtxq || status=1; \
	$(MAKE) --no-print-directory -j1 signoff-eco || status=1; \
	exit $$status

signoff-rtxq48:
	$(MAKE) --no-print-directory -j1 $(RTXQ48) signoff-rtxq

# Any flow target of the derivative, as in make rtxq48-place
rtxq48-%:
	$(MAKE) --no-print-directory $(RTXQ48) $*

# Whole sign-off of the routed design and the project's own checks. Every
# check runs, and the target fails if any one failed. No line names the make
# command, so that make -n only prints the checks.
signoff-rtxq: $(RTXQ_BUILD)/6_final.gds views
	@status=0; \
	echo "== scan shift simulation"; SCAN_BUILD=$(scan_build.$(RTXQ_TOP)) tests/scan/run.sh $(RTXQ_BUILD)/6_final.v $(RTXQ_BUILD)/scan_chains.txt || status=1; \
	echo "== four-state simulation"; $(xcheck) || status=1; \
	echo "== core reset as APB data"; $(reset_data) || status=1; \
	echo "== own targets on $(RTXQ_BUILD)/6_final.odb"; \
	$(call check_targets,6_final,TARGETS_SPEF_SLOW=$(RTXQ_BUILD)/6_final.slow.spef TARGETS_SPEF_FAST=$(RTXQ_BUILD)/6_final.fast.spef) || status=1; \
	echo "== sign-off of $(RTXQ_TOP)"; $(SIGNOFF) run $(CONFIG) -D build=$(RTXQ_BUILD) || status=1; \
	echo "== clock tree by part, with the power of the sign-off run"; \
	$(call clock_parts,6_final,spef,build/signoff/$(RTXQ_TOP)/power/instances.tsv) || status=1; \
	exit $$status

# Hand-off of each revision from its build folder, under the cell's own name.
# The netlist and the parasitics come from the session that wrote the final
# database, and a missing one stops the copy.
HANDOFF = build/handoff
revision_build.rtxq = $(RTXQ_BUILD)
revision_build.rtxq_eco = $(RTXQ_ECO_BUILD)
handoff_inputs = $(1)/6_final.gds $(addprefix $(1)/views/,$(VIEW_FILES))

revision_build.rtxq48 = $(RTXQ_BUILD)
cell.rtxq = rtxq
cell.rtxq_eco = rtxq
cell.rtxq48 = rtxq48

handoff: $(HANDOFF)/rtxq/manifest.txt $(HANDOFF)/rtxq_eco/manifest.txt \
	$(HANDOFF)/logs/rtxq/read_back.txt $(HANDOFF)/logs/rtxq_eco/read_back.txt
	$(MAKE) --no-print-directory $(RTXQ48) handoff-rtxq48

handoff-rtxq48: $(HANDOFF)/rtxq48/manifest.txt $(HANDOFF)/logs/rtxq48/read_back.txt

.SECONDEXPANSION:
$(HANDOFF)/%/manifest.txt: from = $(revision_build.$*)
$(HANDOFF)/%/manifest.txt: cell = $(cell.$*)
$(HANDOFF)/%/manifest.txt: $$(call handoff_inputs,$$(revision_build.$$*))
	@echo "== hand-off of $* from $(from)"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(from)/6_final.gds $(@D)/$(cell).gds
	cp $(from)/views/$(cell).lef $(@D)/$(cell).lef
	cp $(from)/views/$(cell)_slow.lib $(from)/views/$(cell)_typ.lib $(from)/views/$(cell)_fast.lib $(@D)/
	cp $(from)/6_final.v $(@D)/$(cell).v
	cp $(from)/6_final.slow.spef $(@D)/$(cell)_slow.spef
	cp $(from)/6_final.spef $(@D)/$(cell)_typ.spef
	cp $(from)/6_final.fast.spef $(@D)/$(cell)_fast.spef
	cp $(from)/views/$(cell)_func.sdc $(from)/views/$(cell)_shift.sdc $(@D)/
	cd $(@D) && sha256sum $(cell)* > manifest.txt.new && mv manifest.txt.new manifest.txt

# Read each view of a revision back in a fresh session, as chip integration
# would: the abstract, the timing model of each corner, the netlist, and the
# constraints of each mode on the netlist with the parasitics of each corner.
# A warning, an error or a name that matches nothing fails the session. Every
# session runs, and the list of clean sessions is written only when all are
# clean, so that the next run repeats a failed read-back.
read_back.inputs = flow/read_back.tcl $(SETTINGS)
read_back_session = HANDOFF_DIR=$(HANDOFF)/$* READ_BACK_VIEW=$(1) $(if $(2),READ_BACK_CORNER=$(2)) $(if $(3),READ_BACK_MODE=$(3)) \
	FLOW_THREADS=$(BACKEND_THREADS) openroad -exit -no_init -threads $(BACKEND_THREADS) \
	-log $(@D)/$(1)$(if $(3),_$(3))$(if $(2),_$(2)).log flow/read_back.tcl || failed=$$((failed + 1)); sessions=$$((sessions + 1));

$(HANDOFF)/logs/%/read_back.txt: $(HANDOFF)/%/manifest.txt $(STAMPS)/read_back.stamp
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "== read-back of $* from $(HANDOFF)/$*"
	@sessions=0; failed=0; \
	$(call read_back_session,lef) \
	$(foreach corner,slow typ fast,$(call read_back_session,liberty,$(corner))) \
	$(call read_back_session,netlist,slow) \
	$(foreach mode,func shift,$(foreach corner,slow typ fast,$(call read_back_session,constraints,$(corner),$(mode)))) \
	if [ $$failed -ne 0 ]; then echo "== read-back of $* failed in $$failed of $$sessions sessions, logs in $(@D)"; exit 1; fi
	@grep -h "^read-back of" $(@D)/*.log > $@.new && mv $@.new $@
	@echo "== read-back of $* clean"

# Release bars of both revisions and the derivative, on the hand-off files of
# one run, side by side, each with its log in build/release. Each is judged,
# and the target fails at the end if any one failed.
RELEASE_CORES ?= 5
release_bars.rtxq = $(SIGNOFF) run $(CONFIG) --release -D build=$(RTXQ_BUILD)
release_bars.rtxq_eco = $(SIGNOFF) run $(ECO_CONFIG) --release -D build=$(RTXQ_ECO_BUILD) -D base=$(RTXQ_BUILD)
release_bars.rtxq48 = $(SIGNOFF) run signoff/rtxq48.toml --release -D build=$(RTXQ48_BUILD)

release: handoff
	@$(MAKE) --no-print-directory -k -j3 release-bars-rtxq release-bars-rtxq_eco release-bars-rtxq48 || \
	{ echo "== release bars of rtxq, rtxq_eco or rtxq48 failed"; exit 1; }

release-bars-%:
	@mkdir -p build/release
	@echo "== release bars of $*, log in build/release/$*.log"
	@$(release_bars.$*) -j $(RELEASE_CORES) > build/release/$*.log 2>&1; status=$$?; \
	echo "== release bars of $*"; tail -n 40 build/release/$*.log; exit $$status

help:
	@echo "make ci        function checks and flows through placement of both cells"
	@echo "make bench     testbench on the RTL"
	@echo "make xcheck    four-state simulation of the control outputs"
	@echo "make xcheck48  the same for the 48-slot cell rtxq48"
	@echo "make reset-data  no APB register takes the core reset as data"
	@echo "make place     synthesis, floorplan, power grid and placement"
	@echo "make final     the flow to the final database and GDS"
	@echo "make views     timing models, abstract and constraints of rtxq"
	@echo "make signoff   own checks and sign-off of rtxq, then of rtxq_eco"
	@echo "make handoff   hand-off files of both revisions in $(HANDOFF)"
	@echo "make release   release bars of both revisions"
	@echo "make model     protocol models (needs rumur)"
