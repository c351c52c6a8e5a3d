# Physical flow of rtxq through placement

RTXQ_BUILD ?= build/rtxq
FLOW_THREADS ?= 8

ORFS_WORK = $(abspath $(RTXQ_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/rtxq/base
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS)
OPENROAD = RTXQ_BUILD=$(RTXQ_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS)

SETTINGS = flow/settings.tcl flow/scripts/load.tcl

.PHONY: synth floorplan place ci-flow check-design check-floorplan early

# Synthesis
synth: $(RTXQ_BUILD)/1_synth.v

$(RTXQ_BUILD)/1_synth.v: $(wildcard rtl/*.sv) flow/config.mk constraints/func.sdc
	@mkdir -p $(RTXQ_BUILD)/logs $(RTXQ_BUILD)/reports
	@echo "== synthesis"
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/rtxq/base/synth_stat.txt $(RTXQ_BUILD)/reports/synth_stat.txt

# Floorplan, pins, scan replacement and power grid
floorplan: $(RTXQ_BUILD)/2_4_pdn.odb

$(RTXQ_BUILD)/2_1_floorplan.odb: $(RTXQ_BUILD)/1_synth.v flow/scripts/floorplan.tcl $(SETTINGS) constraints/func.sdc
	@echo "== floorplan"
	$(OPENROAD) -log $(RTXQ_BUILD)/logs/2_1_floorplan.log flow/scripts/floorplan.tcl

$(RTXQ_BUILD)/2_2_pins.odb: $(RTXQ_BUILD)/2_1_floorplan.odb flow/scripts/pins.tcl
	@echo "== pins"
	$(OPENROAD) -log $(RTXQ_BUILD)/logs/2_2_pins.log flow/scripts/pins.tcl

$(RTXQ_BUILD)/2_3_scan.odb: $(RTXQ_BUILD)/2_2_pins.odb flow/scripts/scan_replace.tcl
	@echo "== scan replacement"
	$(OPENROAD) -log $(RTXQ_BUILD)/logs/2_3_scan.log flow/scripts/scan_replace.tcl

$(RTXQ_BUILD)/2_4_pdn.odb: $(RTXQ_BUILD)/2_3_scan.odb flow/scripts/pdn.tcl
	@echo "== power grid"
	$(OPENROAD) -log $(RTXQ_BUILD)/logs/2_4_pdn.log flow/scripts/pdn.tcl

# Placement, spare cells and scan stitching
place: $(RTXQ_BUILD)/3_place.odb

$(RTXQ_BUILD)/3_1_global.odb: $(RTXQ_BUILD)/2_4_pdn.odb flow/scripts/global_place.tcl
	@echo "== global placement"
	$(OPENROAD) -log $(RTXQ_BUILD)/logs/3_1_global.log flow/scripts/global_place.tcl

$(RTXQ_BUILD)/3_2_spares.odb: $(RTXQ_BUILD)/3_1_global.odb flow/scripts/spares.tcl
	@echo "== spare cells"
	$(OPENROAD) -log $(RTXQ_BUILD)/logs/3_2_spares.log flow/scripts/spares.tcl

$(RTXQ_BUILD)/3_3_stitch.odb: $(RTXQ_BUILD)/3_2_spares.odb flow/scripts/scan_stitch.tcl
	@echo "== scan stitching"
	$(OPENROAD) -log $(RTXQ_BUILD)/logs/3_3_stitch.log flow/scripts/scan_stitch.tcl

$(RTXQ_BUILD)/3_place.odb: $(RTXQ_BUILD)/3_3_stitch.odb flow/scripts/detail_place.tcl
	@echo "== detailed placement"
	$(OPENROAD) -log $(RTXQ_BUILD)/logs/3_place.log flow/scripts/detail_place.tcl

# Checks of the placed design
SIGNOFF ?= signoff
CHECK_THREADS = RTXQ_BUILD=$(RTXQ_BUILD) openroad -exit -no_init -threads 2

check-design: $(RTXQ_BUILD)/3_place.odb
	@echo "== design checks"
	$(CHECK_THREADS) -log $(RTXQ_BUILD)/logs/check_design.log flow/scripts/check_design.tcl

check-floorplan: $(RTXQ_BUILD)/3_place.odb
	@echo "== floorplan check at the floorplan"
	CHECK_STAGE=2_1_floorplan $(CHECK_THREADS) -log $(RTXQ_BUILD)/logs/check_floorplan_2_1.log flow/check_floorplan.tcl
	@echo "== floorplan check after placement"
	CHECK_STAGE=3_place $(CHECK_THREADS) -log $(RTXQ_BUILD)/logs/check_floorplan_3.log flow/check_floorplan.tcl

early: $(RTXQ_BUILD)/3_place.odb
	@echo "== sign-off constraints on the placed design"
	$(SIGNOFF) run signoff/rtxq.toml --early $(RTXQ_BUILD)/3_place.odb

ci-flow: check-design early check-floorplan
