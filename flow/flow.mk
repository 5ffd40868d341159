# Every stage reruns when the content of its inputs changes: a stage's inputs are hashed into
# build/fpn/stamps/STAGE.sum, which is rewritten (and so made newer) only when a hash differs.

FPN_BUILD ?= build/fpn
FPN_RTL_LIST ?= flow/rtl.f
FPN_SDC ?= constraints/flow.sdc
FPN_THREADS ?= 8

STAGE_OPENROAD = /usr/bin/time -f '%C: %e s, %M kB' openroad -exit -no_init -threads $(FPN_THREADS)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FPN_BUILD)/orfs FPN_ROOT=$(CURDIR) FPN_RTL_LIST=$(FPN_RTL_LIST) \
  FPN_SDC=$(FPN_SDC) NUM_CORES=$(FPN_THREADS)
ORFS_RESULTS = $(FPN_BUILD)/orfs/results/ihp-sg13g2/fpn/base

export FPN_BUILD

# save_image runs without a display
export QT_QPA_PLATFORM = offscreen

.PHONY: synth floorplan scan pdn gpl place flow-ci

FORCE:

synth: $(FPN_BUILD)/1_synth.v
floorplan: $(FPN_BUILD)/2_1_floorplan.odb
scan: $(FPN_BUILD)/2_2_scan.odb
pdn: $(FPN_BUILD)/2_3_pdn.odb
gpl: $(FPN_BUILD)/3_1_gpl.odb
place: $(FPN_BUILD)/3_2_place.odb
flow-ci: place

# stage inputs
SYNTH_INPUTS = flow/config.mk $(FPN_RTL_LIST) $(shell grep -v '^\#' $(FPN_RTL_LIST) 2>/dev/null) $(FPN_SDC)
STAGE_COMMON = flow/setup.tcl
floorplan_INPUTS = $(STAGE_COMMON) flow/floorplan.tcl $(FPN_BUILD)/1_synth.v $(FPN_BUILD)/1_synth.sdc
scan_INPUTS = $(STAGE_COMMON) flow/scan.tcl $(FPN_BUILD)/2_1_floorplan.odb
pdn_INPUTS = $(STAGE_COMMON) flow/pdn.tcl $(FPN_BUILD)/2_2_scan.odb
gpl_INPUTS = $(STAGE_COMMON) flow/macro_diodes.tcl flow/global_place.tcl flow/scan_chains.tcl $(FPN_BUILD)/2_3_pdn.odb
place_INPUTS = $(STAGE_COMMON) flow/detail_place.tcl flow/strip_sides.tcl flow/check_floorplan.tcl $(FPN_BUILD)/3_1_gpl.odb

$(FPN_BUILD)/stamps/synth.sum: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) | cmp -s - $@ || sha256sum $(SYNTH_INPUTS) > $@

.SECONDEXPANSION:
$(FPN_BUILD)/stamps/%.sum: $$($$*_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) | cmp -s - $@ || sha256sum $($*_INPUTS) > $@

$(FPN_BUILD)/1_synth.v: $(FPN_BUILD)/stamps/synth.sum
	mkdir -p $(FPN_BUILD)/logs $(FPN_BUILD)/reports
	$(ORFS) clean_synth
	$(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.sdc $(FPN_BUILD)/1_synth.sdc
	cp $(FPN_BUILD)/orfs/reports/ihp-sg13g2/fpn/base/synth_stat.txt $(FPN_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(FPN_BUILD)/1_synth.sdc: $(FPN_BUILD)/1_synth.v

$(FPN_BUILD)/2_1_floorplan.odb: $(FPN_BUILD)/stamps/floorplan.sum
	$(STAGE_OPENROAD) flow/floorplan.tcl -log $(FPN_BUILD)/logs/2_1_floorplan.log

$(FPN_BUILD)/2_2_scan.odb: $(FPN_BUILD)/stamps/scan.sum
	$(STAGE_OPENROAD) flow/scan.tcl -log $(FPN_BUILD)/logs/2_2_scan.log

$(FPN_BUILD)/2_3_pdn.odb: $(FPN_BUILD)/stamps/pdn.sum
	$(STAGE_OPENROAD) flow/pdn.tcl -log $(FPN_BUILD)/logs/2_3_pdn.log

$(FPN_BUILD)/3_1_gpl.odb: $(FPN_BUILD)/stamps/gpl.sum
	$(STAGE_OPENROAD) flow/global_place.tcl -log $(FPN_BUILD)/logs/3_1_gpl.log

$(FPN_BUILD)/3_2_place.odb: $(FPN_BUILD)/stamps/place.sum
	$(STAGE_OPENROAD) flow/detail_place.tcl -log $(FPN_BUILD)/logs/3_2_place.log
