# Clock tree and global routing of rtxq

BACKEND_THREADS ?= 4
BACKEND_OPENROAD = RTXQ_BUILD=$(RTXQ_BUILD) FLOW_THREADS=$(BACKEND_THREADS) openroad -exit -no_init -threads $(BACKEND_THREADS)
BACKEND_SETUP = $(SETTINGS) flow/scripts/corners.tcl

.PHONY: cts groute route final views

# Register trees, macro branch and leaf repair, then timing repair
cts: $(RTXQ_BUILD)/4_cts.odb

$(RTXQ_BUILD)/4_1_cts.odb: $(RTXQ_BUILD)/3_place.odb flow/scripts/cts.tcl $(BACKEND_SETUP) constraints/func.sdc
	@mkdir -p $(RTXQ_BUILD)/logs $(RTXQ_BUILD)/reports
	@echo "== register clock trees"
	$(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/4_1_cts.log flow/scripts/cts.tcl

$(RTXQ_BUILD)/4_2_macros.odb: $(RTXQ_BUILD)/4_1_cts.odb flow/scripts/cts_macros.tcl
	@echo "== macro clock branch and leaf repair"
	$(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/4_2_macros.log flow/scripts/cts_macros.tcl

$(RTXQ_BUILD)/4_cts.odb: $(RTXQ_BUILD)/4_2_macros.odb flow/scripts/post_cts.tcl
	@echo "== timing repair after the clock tree"
	$(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/4_cts.log flow/scripts/post_cts.tcl

# Global routing with antenna repair
groute: $(RTXQ_BUILD)/5_1_grt.odb

$(RTXQ_BUILD)/5_1_grt.odb: $(RTXQ_BUILD)/4_cts.odb flow/scripts/global_route.tcl
	@echo "== global routing"
	$(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/5_1_grt.log flow/scripts/global_route.tcl

# Fill, detailed routing and antenna repair
route: $(RTXQ_BUILD)/5_2_route.odb

$(RTXQ_BUILD)/5_2_route.odb: $(RTXQ_BUILD)/5_1_grt.odb flow/scripts/detail_route.tcl
	@echo "== detailed routing"
	$(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/5_2_route.log flow/scripts/detail_route.tcl

# Two rounds of timing repair on the routed database, each with parasitics
# extracted from the round before
.SECONDARY: $(RTXQ_BUILD)/5_2_route.spef $(RTXQ_BUILD)/5_3_repair.spef

$(RTXQ_BUILD)/%.spef: $(RTXQ_BUILD)/%.odb flow/scripts/extract.tcl
	@echo "== extraction of $*"
	EXTRACT_STAGE=$* $(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/$*_extract.log flow/scripts/extract.tcl

$(RTXQ_BUILD)/5_3_repair.odb: $(RTXQ_BUILD)/5_2_route.spef flow/scripts/route_repair.tcl
	@echo "== timing repair after routing, first round"
	REPAIR_INPUT=5_2_route REPAIR_OUTPUT=5_3_repair $(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/5_3_repair.log flow/scripts/route_repair.tcl

$(RTXQ_BUILD)/5_4_repair.odb: $(RTXQ_BUILD)/5_3_repair.spef flow/scripts/route_repair.tcl
	@echo "== timing repair after routing, second round"
	REPAIR_INPUT=5_3_repair REPAIR_OUTPUT=5_4_repair $(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/5_4_repair.log flow/scripts/route_repair.tcl

# Final database, netlist, parasitics and layout
final: $(RTXQ_BUILD)/6_final.gds

$(RTXQ_BUILD)/6_final.odb: $(RTXQ_BUILD)/5_4_repair.odb flow/scripts/final.tcl
	@echo "== final database and parasitics"
	$(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/6_final.log flow/scripts/final.tcl

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
SRAM_LEF = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# KLayout technology whose LEF paths count from the DEF's folder
$(RTXQ_BUILD)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
		--reference-dir $(abspath $(RTXQ_BUILD)) --map-files $(wildcard $(PLATFORM_DIR)/*.map)

# The SRAM LEF also defines bit-cell kit cells that the design never uses and
# whose layout the SRAM GDS does not hold on its own
$(RTXQ_BUILD)/6_final.gds: $(RTXQ_BUILD)/6_final.odb $(RTXQ_BUILD)/klayout.lyt
	@echo "== layout stream"
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' klayout -zz -rd design_name=rtxq -rd in_def=$(RTXQ_BUILD)/6_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(RTXQ_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RTXQ_BUILD)/logs/6_gds.log
	@! grep "ERROR\|WARNING.*\(via\|LEF\)" $(RTXQ_BUILD)/logs/6_gds.log | grep -v "matches GDS_ALLOW_EMPTY\|Matches GDS_ALLOW_EMPTY"

# Hand-off views: a timing model for each corner, each in a session of its own, and the abstract
VIEW_CORNERS = slow typ fast
views: $(foreach corner,$(VIEW_CORNERS),$(RTXQ_BUILD)/views/rtxq_$(corner).lib)

$(RTXQ_BUILD)/views/rtxq_%.lib: $(RTXQ_BUILD)/6_final.odb flow/scripts/views.tcl
	@echo "== timing model at $*"
	VIEW_CORNER=$* $(BACKEND_OPENROAD) -log $(RTXQ_BUILD)/logs/views_$*.log flow/scripts/views.tcl
