# ECO revision rtxq_eco

RTXQ_ECO_BUILD ?= build/rtxq_eco
ECO_CONFIG ?= signoff/rtxq_eco.toml
ECO_START = $(RTXQ_BUILD)/6_final.odb
ECO_SRC = $(RTXQ_ECO_BUILD)/src
ECO_STAMPS = $(RTXQ_ECO_BUILD)/stamps
ECO_THREADS ?= 4
ECO_OPENROAD = RTXQ_BUILD=$(RTXQ_ECO_BUILD) FLOW_THREADS=$(ECO_THREADS) openroad -exit -no_init -threads $(ECO_THREADS)
ECO_ORFS_WORK = $(abspath $(RTXQ_ECO_BUILD))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/ihp-sg13g2/rtxq/base
ECO_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS_WORK) NUM_CORES=$(ECO_THREADS) \
	VERILOG_FILES="$(sort $(addprefix $(abspath $(ECO_SRC))/,$(wildcard rtl/*.sv)))"

.PHONY: eco-src eco-synth eco eco-final eco-views signoff-eco

# Patched copy of the sources and its design file
eco-src: $(RTXQ_ECO_BUILD)/design.json

eco_src.inputs = eco/rtl.patch $(wildcard eco/tb.patch) $(shell find rtl tb -type f) design.json eco/design_json.py
$(RTXQ_ECO_BUILD)/design.json: $(ECO_STAMPS)/eco_src.stamp
	@echo "== patched sources in $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -p1 -s -d $(ECO_SRC) < eco/tb.patch; fi
	python3 eco/design_json.py $(ECO_SRC) $@

# Synthesis of the patched RTL with the flow's own settings
eco-synth: $(RTXQ_ECO_BUILD)/1_synth.v

eco_synth.inputs = flow/config.mk constraints/func.sdc
$(RTXQ_ECO_BUILD)/1_synth.v: $(RTXQ_ECO_BUILD)/design.json $(ECO_STAMPS)/eco_synth.stamp
	@mkdir -p $(RTXQ_ECO_BUILD)/logs $(RTXQ_ECO_BUILD)/reports
	@echo "== synthesis of the patched RTL"
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

# Fan-in cones of the new register and of the kept nets
eco_cone.inputs = eco/cone.py
$(RTXQ_ECO_BUILD)/eco_cone.tcl: $(RTXQ_ECO_BUILD)/1_synth.v $(RTXQ_BUILD)/1_synth.v $(ECO_STAMPS)/eco_cone.stamp
	@echo "== cones of the changed logic"
	yosys -q -p "read_liberty -lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
		$(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib;) \
		read_verilog $<; write_json $(RTXQ_ECO_BUILD)/1_synth.json"
	python3 eco/cone.py $(RTXQ_ECO_BUILD)/1_synth.json $(RTXQ_BUILD)/1_synth.v $@

# Netlist edit, placement and sizing of the new cells and incremental routing
# on the routed database of rtxq. The result takes the name that the flow's
# final stage reads.
eco: $(RTXQ_ECO_BUILD)/5_4_repair.odb

eco.inputs = eco/eco.tcl flow/scripts/reroute.tcl $(STAGE_SETUP)
$(RTXQ_ECO_BUILD)/eco_1_route.odb: $(ECO_START) $(RTXQ_ECO_BUILD)/eco_cone.tcl $(ECO_STAMPS)/eco.stamp
	@mkdir -p $(RTXQ_ECO_BUILD)/logs $(RTXQ_ECO_BUILD)/reports
	@echo "== ECO on $(ECO_START)"
	ECO_START=$(ECO_START) ECO_CONE=$(RTXQ_ECO_BUILD)/eco_cone.tcl $(ECO_OPENROAD) -log $(RTXQ_ECO_BUILD)/logs/eco.log eco/eco.tcl

# Parasitics of the edited database, in a session of their own as in the flow
eco_extract.inputs = flow/scripts/extract.tcl $(SETTINGS)
$(RTXQ_ECO_BUILD)/eco_1_route.spef: $(RTXQ_ECO_BUILD)/eco_1_route.odb $(ECO_STAMPS)/eco_extract.stamp
	@echo "== extraction of the edited database"
	EXTRACT_STAGE=eco_1_route $(ECO_OPENROAD) -log $(RTXQ_ECO_BUILD)/logs/eco_1_route_extract.log flow/scripts/extract.tcl

# Sizing and buffering of the revision's cells with the extracted wires
eco_repair.inputs = eco/eco_repair.tcl flow/scripts/reroute.tcl $(BACKEND_SETUP)
$(RTXQ_ECO_BUILD)/5_4_repair.odb: $(RTXQ_ECO_BUILD)/eco_1_route.spef $(ECO_STAMPS)/eco_repair.stamp
	@echo "== repair of the revision on extracted wires"
	ECO_START=$(ECO_START) REPAIR_INPUT=eco_1_route REPAIR_OUTPUT=5_4_repair $(ECO_OPENROAD) -log $(RTXQ_ECO_BUILD)/logs/eco_repair.log eco/eco_repair.tcl

# Final database, netlist and parasitics by the flow's own final stage, with
# the input list of that stage. The spare flip-flop already sits in a chain,
# so the chain file of rtxq serves the revision.
eco-final: $(RTXQ_ECO_BUILD)/6_final.gds $(RTXQ_ECO_BUILD)/scan_chains.txt

$(RTXQ_ECO_BUILD)/6_final.odb: $(RTXQ_ECO_BUILD)/5_4_repair.odb $(ECO_STAMPS)/6_final.stamp
	@echo "== final database and parasitics of the revision"
	$(ECO_OPENROAD) -log $(RTXQ_ECO_BUILD)/logs/6_final.log flow/scripts/final.tcl

$(RTXQ_ECO_BUILD)/scan_chains.txt: $(RTXQ_BUILD)/scan_chains.txt
	cp $< $@

# Layout stream as in flow/backend.mk, whose rules name the build folder of
# rtxq. The technology file counts its LEF paths from this folder.
$(RTXQ_ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
		--reference-dir $(abspath $(RTXQ_ECO_BUILD)) --map-files $(wildcard $(PLATFORM_DIR)/*.map)

$(RTXQ_ECO_BUILD)/6_final.gds: $(RTXQ_ECO_BUILD)/6_final.odb $(RTXQ_ECO_BUILD)/klayout.lyt
	@echo "== layout stream of the revision"
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' klayout -zz -rd design_name=rtxq -rd in_def=$(RTXQ_ECO_BUILD)/6_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(RTXQ_ECO_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RTXQ_ECO_BUILD)/logs/6_gds.log
	@! grep "ERROR\|WARNING.*\(via\|LEF\)" $(RTXQ_ECO_BUILD)/logs/6_gds.log | grep -v "matches GDS_ALLOW_EMPTY\|Matches GDS_ALLOW_EMPTY"

# Hand-off views by the pattern rules of flow/backend.mk
ECO_VIEWS = $(addprefix $(RTXQ_ECO_BUILD)/views/,$(VIEW_FILES))
eco-views: $(ECO_VIEWS)

# Sign-off of the revision and its own checks. Every check runs, and the
# target fails if any one failed. No line names the make command, so that
# make -n only prints the checks.
signoff-eco: TARGETS_OUT = $(RTXQ_ECO_BUILD)/targets
signoff-eco: $(RTXQ_ECO_BUILD)/6_final.gds $(RTXQ_ECO_BUILD)/scan_chains.txt $(RTXQ_ECO_BUILD)/design.json $(ECO_VIEWS)
	@status=0; \
	echo "== cells added or moved"; eco/count_cells.sh $(ECO_START) $(RTXQ_ECO_BUILD)/6_final.odb $(RTXQ_ECO_BUILD)/count || status=1; \
	echo "== scan shift simulation"; SCAN_BUILD=$(RTXQ_ECO_BUILD)/scan tests/scan/run.sh $(RTXQ_ECO_BUILD)/6_final.v $(RTXQ_ECO_BUILD)/scan_chains.txt || status=1; \
	echo "== four-state simulation"; XCHECK_BUILD=$(RTXQ_ECO_BUILD)/xcheck tests/xcheck/run.sh $(RTXQ_ECO_BUILD)/design.json || status=1; \
	echo "== core reset as APB data"; RESET_DATA_BUILD=$(RTXQ_ECO_BUILD)/reset_data tests/reset_data/run.sh $(RTXQ_ECO_BUILD)/design.json || status=1; \
	echo "== own targets on $(RTXQ_ECO_BUILD)/6_final.odb"; \
	$(call check_targets,6_final,RTXQ_BUILD=$(RTXQ_ECO_BUILD) TARGETS_FLOORPLAN=$(RTXQ_BUILD)/2_1_floorplan.odb \
		TARGETS_SPEF_SLOW=$(RTXQ_ECO_BUILD)/6_final.slow.spef TARGETS_SPEF_FAST=$(RTXQ_ECO_BUILD)/6_final.fast.spef) || status=1; \
	echo "== sign-off of rtxq_eco"; $(SIGNOFF) run $(ECO_CONFIG) -D build=$(RTXQ_ECO_BUILD) -D base=$(RTXQ_BUILD) || status=1; \
	exit $$status
