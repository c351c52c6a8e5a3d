# Clock tree and global routing of rtxq

BACKEND_THREADS ?= 4
BACKEND_OPENROAD = RTXQ_BUILD=$(RTXQ_BUILD) FLOW_THREADS=$(BACKEND_THREADS) openroad -exit -no_init -threads $(BACKEND_THREADS)
BACKEND_SETUP = $(SETTINGS) flow/scripts/corners.tcl

.PHONY: cts groute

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
