# Stages after placement, stamped by the pattern rule of flow.mk like those before them.

SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_GDS_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.PHONY: cts grt route eco eco2 eco3 eco4 clockpins ports final gds

cts: $(FPN_BUILD)/4_1_cts.odb
grt: $(FPN_BUILD)/5_1_grt.odb
route: $(FPN_BUILD)/5_2_route.odb
eco: $(FPN_BUILD)/5_3_eco.odb
eco2: $(FPN_BUILD)/5_4_eco.odb
eco3: $(FPN_BUILD)/5_5_eco.odb
eco4: $(FPN_BUILD)/5_6_eco.odb
clockpins: $(FPN_BUILD)/5_7_clock.odb
ports: $(FPN_BUILD)/5_9_ports.odb
final: $(FPN_BUILD)/6_final.odb
gds: $(FPN_BUILD)/6_final.gds

# stage inputs
BACKEND_COMMON = $(STAGE_COMMON) flow/stage_report.tcl flow/layer_rc.tcl
cts_INPUTS = $(BACKEND_COMMON) flow/cts.tcl flow/strip_sides.tcl $(FPN_BUILD)/3_2_place.odb
grt_INPUTS = $(BACKEND_COMMON) flow/route_capacity.tcl flow/strip_sides.tcl flow/clock_trunks.tcl flow/macro_diodes.tcl flow/global_route.tcl $(FPN_BUILD)/4_1_cts.odb
route_INPUTS = $(BACKEND_COMMON) flow/route_capacity.tcl flow/route.tcl $(FPN_BUILD)/5_1_grt.odb
eco_INPUTS = $(BACKEND_COMMON) flow/route_capacity.tcl flow/strip_sides.tcl flow/macro_diodes.tcl flow/eco.tcl $(FPN_BUILD)/5_2_route.odb
eco2_INPUTS = $(BACKEND_COMMON) flow/route_capacity.tcl flow/strip_sides.tcl flow/macro_diodes.tcl flow/eco.tcl $(FPN_BUILD)/5_3_eco.odb
eco3_INPUTS = $(BACKEND_COMMON) flow/route_capacity.tcl flow/strip_sides.tcl flow/macro_diodes.tcl flow/eco.tcl $(FPN_BUILD)/5_4_eco.odb
eco3_stream_INPUTS = flow/setup.tcl flow/stream_def.tcl $(FPN_BUILD)/5_5_eco.odb
eco3_antenna_INPUTS = scripts/antenna_strict/run.sh scripts/antenna_strict/markers.py $(FPN_BUILD)/5_5_eco.gds
eco4_INPUTS = $(BACKEND_COMMON) flow/route_capacity.tcl flow/strip_sides.tcl flow/macro_diodes.tcl flow/antenna_marks.tcl flow/eco.tcl \
  $(FPN_BUILD)/5_5_eco.odb $(FPN_BUILD)/reports/5_5_eco_antenna_strict.txt
clockpins_INPUTS = $(BACKEND_COMMON) flow/route_capacity.tcl flow/macro_diodes.tcl flow/clock_pins.tcl $(FPN_BUILD)/5_6_eco.odb
ports_INPUTS = $(BACKEND_COMMON) flow/route_capacity.tcl flow/macro_diodes.tcl flow/port_timing.tcl $(FPN_BUILD)/5_7_clock.odb
final_INPUTS = $(BACKEND_COMMON) flow/macro_diodes.tcl flow/finish.tcl $(FPN_BUILD)/5_9_ports.odb
STREAM_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(SRAM_NAMES),$(SRAM_LEF_DIR)/$(sram).lef)
STREAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(SRAM_NAMES),$(SRAM_GDS_DIR)/$(sram).gds)
gds_INPUTS = $(FPN_BUILD)/6_final.def $(STREAM_LEFS) $(STREAM_GDS) $(KIT_LAYER_MAP)

$(FPN_BUILD)/4_1_cts.odb: $(FPN_BUILD)/stamps/cts.sum
	$(STAGE_OPENROAD) flow/cts.tcl -log $(FPN_BUILD)/logs/4_1_cts.log

$(FPN_BUILD)/5_1_grt.odb: $(FPN_BUILD)/stamps/grt.sum
	$(STAGE_OPENROAD) flow/global_route.tcl -log $(FPN_BUILD)/logs/5_1_grt.log

$(FPN_BUILD)/5_2_route.odb: $(FPN_BUILD)/stamps/route.sum
	$(STAGE_OPENROAD) flow/route.tcl -log $(FPN_BUILD)/logs/5_2_route.log

# Each later ECO round repairs what the routes of the round before it moved. A round with
# nothing to change keeps its routes, so the third costs little when the second closed.
$(FPN_BUILD)/5_3_eco.odb: $(FPN_BUILD)/stamps/eco.sum
	ECO_FROM=5_2_route ECO_TO=5_3_eco $(STAGE_OPENROAD) flow/eco.tcl -log $(FPN_BUILD)/logs/5_3_eco.log

$(FPN_BUILD)/5_4_eco.odb: $(FPN_BUILD)/stamps/eco2.sum
	ECO_FROM=5_3_eco ECO_TO=5_4_eco $(STAGE_OPENROAD) flow/eco.tcl -log $(FPN_BUILD)/logs/5_4_eco.log

$(FPN_BUILD)/5_5_eco.odb: $(FPN_BUILD)/stamps/eco3.sum
	ECO_FROM=5_4_eco ECO_TO=5_5_eco $(STAGE_OPENROAD) flow/eco.tcl -log $(FPN_BUILD)/logs/5_5_eco.log

# The stricter antenna deck runs on the third round's stream, and a fourth round gives a diode to
# each gate that it marks, since check_antennas counts a driver from any layer that joins it.
$(FPN_BUILD)/5_5_eco.def: $(FPN_BUILD)/stamps/eco3_stream.sum
	STREAM_STAGE=5_5_eco $(STAGE_OPENROAD) flow/stream_def.tcl -log $(FPN_BUILD)/logs/5_5_eco_def.log

$(FPN_BUILD)/5_5_eco.gds: $(FPN_BUILD)/5_5_eco.def
	$(call stream,5_5_eco)

$(FPN_BUILD)/reports/5_5_eco_antenna_strict.txt: $(FPN_BUILD)/stamps/eco3_antenna.sum
	ANTENNA_THREADS=$(FPN_THREADS) scripts/antenna_strict/run.sh $(FPN_BUILD)/5_5_eco.gds \
	  $(FPN_BUILD)/antenna_strict/5_5_eco > $@.part || true
	grep -q "^CHECK antenna_strict" $@.part
	mv $@.part $@

$(FPN_BUILD)/5_6_eco.odb: $(FPN_BUILD)/stamps/eco4.sum
	ECO_FROM=5_5_eco ECO_TO=5_6_eco ECO_ANTENNA_MARKERS=$(FPN_BUILD)/reports/5_5_eco_antenna_strict.txt \
	  $(STAGE_OPENROAD) flow/eco.tcl -log $(FPN_BUILD)/logs/5_6_eco.log

$(FPN_BUILD)/5_7_clock.odb: $(FPN_BUILD)/stamps/clockpins.sum
	$(STAGE_OPENROAD) flow/clock_pins.tcl -log $(FPN_BUILD)/logs/5_7_clock.log

$(FPN_BUILD)/5_9_ports.odb: $(FPN_BUILD)/stamps/ports.sum
	$(STAGE_OPENROAD) flow/port_timing.tcl -log $(FPN_BUILD)/logs/5_9_ports.log

$(FPN_BUILD)/6_final.odb: $(FPN_BUILD)/stamps/final.sum
	$(STAGE_OPENROAD) flow/finish.tcl -log $(FPN_BUILD)/logs/6_final.log

$(FPN_BUILD)/6_final.v $(FPN_BUILD)/6_final.def $(FPN_BUILD)/6_final.spef: $(FPN_BUILD)/6_final.odb

# The technology file names its LEFs relative to the DEF's folder, and a stream that misses
# them loses its vias with no more than a warning, so any warning but the kit's own empty SRAM
# bit-cell placeholders stops the stage.
define stream
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
	  --output $(FPN_BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(FPN_BUILD) \
	  --map-files $(KIT_LAYER_MAP)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=fpn -rd in_def=$(FPN_BUILD)/$(1).def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd out_file=$(FPN_BUILD)/$(1)_part.gds -rd tech_file=$(FPN_BUILD)/klayout.lyt \
	  -rd layer_map=$(KIT_LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py > $(FPN_BUILD)/logs/$(1)_gds.log 2>&1
	! grep -i -E 'warning|error' $(FPN_BUILD)/logs/$(1)_gds.log | grep -v 'Matches GDS_ALLOW_EMPTY'
	mv $(FPN_BUILD)/$(1)_part.gds $(FPN_BUILD)/$(1).gds
endef

$(FPN_BUILD)/6_final.gds: $(FPN_BUILD)/stamps/gds.sum
	$(call stream,6_final)

# views for chip integration
HANDOFF = $(FPN_BUILD)/handoff
HANDOFF_CHECK = $(FPN_BUILD)/handoff_check
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift bist
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(FPN_THREADS)

.PHONY: handoff handoff-check-bad

# The model of each corner reads the functional constraints written before it, so the modes
# come first. One session a corner, because with several corners loaded the fast model took
# the slow clock-to-output.
handoff: $(FPN_BUILD)/6_final.gds $(FPN_BUILD)/6_final.v
	rm -rf $(HANDOFF) $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF) $(HANDOFF_CHECK) $(FPN_BUILD)/logs
	cp $(FPN_BUILD)/6_final.gds $(HANDOFF)/fpn.gds
	cp $(FPN_BUILD)/6_final.v $(HANDOFF)/fpn.v
	cp $(FPN_BUILD)/6_final_slow.spef $(HANDOFF)/fpn_slow_1p08V_125C.spef
	cp $(FPN_BUILD)/6_final.spef $(HANDOFF)/fpn_typ_1p20V_25C.spef
	cp $(FPN_BUILD)/6_final_fast.spef $(HANDOFF)/fpn_fast_1p32V_m40C.spef
	$(STAGE_OPENROAD) scripts/handoff/abstract.tcl -log $(FPN_BUILD)/logs/handoff_abstract.log
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode $(STAGE_OPENROAD) scripts/handoff/constraints.tcl -log $(FPN_BUILD)/logs/handoff_$$mode.log || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(STAGE_OPENROAD) flow/handoff.tcl -log $(FPN_BUILD)/logs/handoff_$$corner.log || exit 1; \
	done
	HANDOFF_LEF=$(HANDOFF)/fpn.lef HANDOFF_NETLIST=$(HANDOFF)/fpn.v $(STAGE_OPENROAD) scripts/handoff/check_lef.tcl \
	  -log $(FPN_BUILD)/logs/handoff_check_lef.log
	$(PYTHON) scripts/handoff/check_keepout.py $(HANDOFF)/fpn.gds $(HANDOFF)/fpn.lef
	for corner in $(HANDOFF_CORNERS); do \
	  for view in model flat; do \
	    HANDOFF_VIEWS=$(HANDOFF) HANDOFF_CHECK=$(HANDOFF_CHECK) HANDOFF_CORNER=$$corner COMPARE_VIEW=$$view \
	      $(HANDOFF_STA) scripts/handoff/compare.tcl > $(FPN_BUILD)/logs/handoff_compare_$${view}_$$corner.log 2>&1 || \
	      { tail -5 $(FPN_BUILD)/logs/handoff_compare_$${view}_$$corner.log; exit 1; }; \
	  done; \
	done
	tclsh scripts/handoff/compare_table.tcl $(HANDOFF_CHECK) $(HANDOFF_CORNERS)

# Each check must fail on a bad copy of its view: an obstruction in the keep-out of the
# abstract, a keep-out moved onto the macros, and a model that lost the arc of jtag_tdo.
handoff-check-bad:
	rm -rf $(HANDOFF_CHECK)/bad
	mkdir -p $(HANDOFF_CHECK)/bad
	sed '/^  OBS$$/a\    LAYER Metal1 ;\n      RECT 2700 1800 2710 1810 ;' $(HANDOFF)/fpn.lef > $(HANDOFF_CHECK)/bad/fpn.lef
	! HANDOFF_LEF=$(HANDOFF_CHECK)/bad/fpn.lef HANDOFF_NETLIST=$(HANDOFF)/fpn.v \
	  $(STAGE_OPENROAD) scripts/handoff/check_lef.tcl > $(HANDOFF_CHECK)/bad/check_lef.log 2>&1
	grep 'enters the keep-out' $(HANDOFF_CHECK)/bad/check_lef.log
	perl -pe 's/^(\s*SIZE )([\d.]+) BY ([\d.]+)/$$1 . $$2 \/ 2 . " BY " . $$3 \/ 2/e' $(HANDOFF)/fpn.lef > $(HANDOFF_CHECK)/bad/fpn_half.lef
	! $(PYTHON) scripts/handoff/check_keepout.py $(HANDOFF)/fpn.gds $(HANDOFF_CHECK)/bad/fpn_half.lef
	ln -sf $(abspath $(HANDOFF))/fpn.v $(HANDOFF_CHECK)/bad/fpn.v
	perl -0pe 's/(pin\("jtag_tdo"\) \{\n[^\n]*\n[^\n]*\n)      timing\(\) \{.*?\n      \}\n/$$1/s' \
	  $(HANDOFF)/fpn_slow_1p08V_125C.lib > $(HANDOFF_CHECK)/bad/fpn_slow_1p08V_125C.lib
	! HANDOFF_VIEWS=$(HANDOFF_CHECK)/bad HANDOFF_CHECK=$(HANDOFF_CHECK)/bad HANDOFF_CORNER=slow_1p08V_125C COMPARE_VIEW=model \
	  $(HANDOFF_STA) scripts/handoff/compare.tcl > $(HANDOFF_CHECK)/bad/compare.log 2>&1
	grep 'no max path to jtag_tdo' $(HANDOFF_CHECK)/bad/compare.log
