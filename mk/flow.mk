# ============================================================================
# flow.mk   Platform, synthesis and slice stages to placement
# ============================================================================

# Each stage depends on a stamp of its inputs (scripts, settings and the
# previous stage's output) that changes only with their content, because the
# build folder outlives the checkout and file dates mean nothing.

.PHONY: platform slice-synth top-synth slice-floorplan slice-place slice-ci \
        slice-early rebank-check floorplan-check slvt-check check-tests check-tests-gpl FORCE

PYTHON           ?= python3
FLOW_OPENROAD    := openroad -no_init -exit -threads $(THREADS)
FLOW_OPENROAD_PY := openroad -python -exit -threads $(THREADS)
STAMP            := $(PYTHON) flow/common/stamp.py

PLATFORM_SRC     := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR     := $(BUILD)/platform/asap7
SLICE_DIR        := $(BUILD)/dcr_slice
TOP_DIR          := $(BUILD)/dcr_top
MACROS           := fakeram_32x46 fakeram7_64x28 fakeram_256x64 fakeregfile_64x64

# Stage logs are kept, and the tail of a failing one is printed
define run_logged
	@mkdir -p $(dir $(2))
	@echo "== $(notdir $(2))"
	@( $(1) ) > $(2) 2>&1 || { tail -25 $(2); echo "failed, see $(2)" >&2; exit 1; }
endef

synth: slice-synth top-synth
place: slice-place

# ============================================================================
# Platform
# ============================================================================

PLATFORM_STAMP := $(BUILD)/platform/asap7.stamp

$(PLATFORM_STAMP): FORCE
	@$(STAMP) $@ --files flow/common/platform.sh --listing $(PLATFORM_SRC)

$(BUILD)/platform/asap7.ready: $(PLATFORM_STAMP)
	flow/common/platform.sh $(PLATFORM_SRC) $(PLATFORM_DIR)
	@touch $@

platform: $(BUILD)/platform/asap7.ready

# ============================================================================
# Synthesis
# ============================================================================

CLOCK_PS   := 1000
KEEP_COST  := 1000
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script

# Each level reads the RTL files that its design file lists
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call rtl_files,designs/dcr_slice.json)
TOP_RTL   := $(call rtl_files,designs/dcr_top.json)

# $(1) level, $(2) its folder, $(3) RTL files, $(4) modules read as black boxes
define synth_rules
$(2)/1_synth.stamp: $(BUILD)/platform/asap7.ready FORCE
	@$$(STAMP) $$@ DESIGN=$(1) BLACKBOXES="$(4)" KEEP_COST=$$(KEEP_COST) CLOCK_PS=$$(CLOCK_PS) \
	  MACROS="$$(MACROS)" --files $(3) flow/common/synth.tcl $$(ABC_SCRIPT) $$(PLATFORM_STAMP)

$(2)/1_synth.v: $(2)/1_synth.stamp
	$$(call run_logged, env DESIGN=$(1) BLACKBOXES="$(4)" RTL_FILES="$(3)" \
	  PLATFORM_DIR=$$(PLATFORM_DIR) MACROS="$$(MACROS)" THREADS=$$(THREADS) \
	  KEEP_COST=$$(KEEP_COST) CLOCK_PS=$$(CLOCK_PS) ABC_SCRIPT=$$(ABC_SCRIPT) \
	  NETLIST=$$@.tmp REPORT_DIR=$(2)/reports yosys -c flow/common/synth.tcl, $(2)/logs/1_synth.log)
	@mv $$@.tmp $$@
	@grep -E "cells$$$$|Chip area" $(2)/reports/synth_stat.txt | tail -2
endef

$(eval $(call synth_rules,dcr_slice,$(SLICE_DIR),$(SLICE_RTL),))
$(eval $(call synth_rules,dcr_top,$(TOP_DIR),$(TOP_RTL),dcr_slice))

slice-synth: $(SLICE_DIR)/1_synth.v
top-synth: $(TOP_DIR)/1_synth.v

# ============================================================================
# Slice floorplan
# ============================================================================

SLICE_UTILIZATION := 0.53
SLICE_ASPECT      := 1.546
CHANNEL           := 16
HALO              := 1
STRAP_PITCH       := 5.4
STRAP_OFFSET      := 0.3
STRAP_SPAN        := 0.312

FLOORPLAN_SETTINGS := UTILIZATION=$(SLICE_UTILIZATION) ASPECT=$(SLICE_ASPECT) CHANNEL=$(CHANNEL) HALO=$(HALO)
STRAP_SETTINGS     := STRAP_PITCH=$(STRAP_PITCH) STRAP_OFFSET=$(STRAP_OFFSET) STRAP_SPAN=$(STRAP_SPAN)
SLICE_ENV          := PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" THREADS=$(THREADS)

$(SLICE_DIR)/2_1_floorplan.stamp: $(SLICE_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOORPLAN_SETTINGS) --files $< flow/slice/floorplan.py flow/common/libraries.tcl

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/2_1_floorplan.stamp
	$(call run_logged, env $(SLICE_ENV) $(FLOORPLAN_SETTINGS) DESIGN=dcr_slice \
	  NETLIST=$(SLICE_DIR)/1_synth.v OUT=$@.tmp $(FLOW_OPENROAD_PY) flow/slice/floorplan.py, \
	  $(SLICE_DIR)/logs/2_1_floorplan.log)
	@grep "^floorplan:" $(SLICE_DIR)/logs/2_1_floorplan.log
	@mv $@.tmp $@

$(SLICE_DIR)/2_2_pins.stamp: $(SLICE_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(STRAP_SETTINGS) --files $< flow/slice/pins.py

$(SLICE_DIR)/2_2_pins.odb: $(SLICE_DIR)/2_2_pins.stamp
	$(call run_logged, env $(SLICE_ENV) $(STRAP_SETTINGS) IN=$(SLICE_DIR)/2_1_floorplan.odb OUT=$@.tmp \
	  $(FLOW_OPENROAD_PY) flow/slice/pins.py, $(SLICE_DIR)/logs/2_2_pins.log)
	@mv $@.tmp $@

$(SLICE_DIR)/2_3_pdn.stamp: $(SLICE_DIR)/2_2_pins.odb FORCE
	@$(STAMP) $@ $(STRAP_SETTINGS) --files $< flow/slice/pdn.tcl

$(SLICE_DIR)/2_3_pdn.odb: $(SLICE_DIR)/2_3_pdn.stamp
	$(call run_logged, env $(SLICE_ENV) $(STRAP_SETTINGS) IN=$(SLICE_DIR)/2_2_pins.odb OUT=$@.tmp \
	  $(FLOW_OPENROAD) flow/slice/pdn.tcl, $(SLICE_DIR)/logs/2_3_pdn.log)
	@mv $@.tmp $@

slice-floorplan: $(SLICE_DIR)/2_3_pdn.odb

# ============================================================================
# Slice placement
# ============================================================================

# The reset synchronizer keeps plain flops, so that no scan path enters it
SCAN_EXCLUDE  := *reset_sync*
PLACE_DENSITY := 0.65
SLICE_SDC     := constraints/dcr_slice_func.sdc
PLACE_FILES   := flow/common/libraries.tcl flow/common/stage_checks.tcl $(SLICE_SDC) /opt/signoff/sdc.tcl

$(SLICE_DIR)/3_1_scan.stamp: $(SLICE_DIR)/2_3_pdn.odb FORCE
	@$(STAMP) $@ SCAN_EXCLUDE="$(SCAN_EXCLUDE)" --files $< flow/common/scan_swap.py

$(SLICE_DIR)/3_1_scan.odb: $(SLICE_DIR)/3_1_scan.stamp
	$(call run_logged, env SCAN_EXCLUDE="$(SCAN_EXCLUDE)" IN=$(SLICE_DIR)/2_3_pdn.odb OUT=$@.tmp \
	  $(FLOW_OPENROAD_PY) flow/common/scan_swap.py, $(SLICE_DIR)/logs/3_1_scan.log)
	@grep "^scan_swap:" $(SLICE_DIR)/logs/3_1_scan.log
	@mv $@.tmp $@

$(SLICE_DIR)/3_2_gpl.stamp: $(SLICE_DIR)/3_1_scan.odb FORCE
	@$(STAMP) $@ PLACE_DENSITY=$(PLACE_DENSITY) --files $< flow/slice/global_place.tcl $(PLACE_FILES)

$(SLICE_DIR)/3_2_gpl.odb: $(SLICE_DIR)/3_2_gpl.stamp
	$(call run_logged, env $(SLICE_ENV) IN=$(SLICE_DIR)/3_1_scan.odb OUT=$@.tmp SDC=$(SLICE_SDC) \
	  PLACE_DENSITY=$(PLACE_DENSITY) $(FLOW_OPENROAD) flow/slice/global_place.tcl, \
	  $(SLICE_DIR)/logs/3_2_gpl.log)
	flow/common/no_unmatched.sh $(SLICE_DIR)/logs/3_2_gpl.log
	@grep "^check_" $(SLICE_DIR)/logs/3_2_gpl.log
	@mv $@.tmp $@

$(SLICE_DIR)/3_place.stamp: $(SLICE_DIR)/3_2_gpl.odb FORCE
	@$(STAMP) $@ --files $< flow/slice/place.tcl $(PLACE_FILES)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_place.stamp
	$(call run_logged, env $(SLICE_ENV) IN=$(SLICE_DIR)/3_2_gpl.odb OUT=$@.tmp SDC=$(SLICE_SDC) \
	  REPORT=$(SLICE_DIR)/reports/3_place.rpt CONGESTION=$(SLICE_DIR)/reports/3_place_congestion.rpt \
	  IMAGE=$(SLICE_DIR)/3_place.png QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/slice/place.tcl, \
	  $(SLICE_DIR)/logs/3_place.log)
	flow/common/no_unmatched.sh $(SLICE_DIR)/logs/3_place.log
	@head -16 $(SLICE_DIR)/reports/3_place.rpt
	@mv $@.tmp $@

slice-place: $(SLICE_DIR)/3_place.odb floorplan-check rebank-check slvt-check

slvt-check: $(SLICE_DIR)/3_place.odb
	$(FLOW_OPENROAD_PY) checks/slvt_check.py $(SLICE_DIR)/3_place.odb

# CI runs the slice to global placement, whose stage fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply.
slice-ci: $(SLICE_DIR)/3_2_gpl.odb
	$(REBANK_CHECK)
	$(FLOW_OPENROAD_PY) checks/slvt_check.py $(SLICE_DIR)/3_2_gpl.odb
	$(FLOW_OPENROAD_PY) checks/floorplan_check.py --floorplan $(SLICE_DIR)/2_1_floorplan.odb \
	  --placed $(SLICE_DIR)/3_2_gpl.odb $(FLOORPLAN_CHECK_ARGS)

# ============================================================================
# Project checks
# ============================================================================

FLOORPLAN_CHECK_ARGS = --limits signoff/dcr_slice.limits.toml --utilization $(SLICE_UTILIZATION) \
  --channel $(CHANNEL) --halo $(HALO) --routing-layers M2-M6 --scan-exclude "$(SCAN_EXCLUDE)"

# The project, both levels' netlists and databases, and the platform copy
REBANK_CHECK = $(PYTHON) checks/rebank_check.py . $(SLICE_DIR) $$(ls -d $(TOP_DIR) 2>/dev/null) \
  $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/lib $(PLATFORM_DIR)/verilog

rebank-check: $(SLICE_DIR)/1_synth.v
	$(REBANK_CHECK)

floorplan-check: $(SLICE_DIR)/3_place.odb
	$(FLOW_OPENROAD_PY) checks/floorplan_check.py --floorplan $(SLICE_DIR)/2_1_floorplan.odb \
	  --placed $(SLICE_DIR)/3_place.odb $(FLOORPLAN_CHECK_ARGS)

# Each check fails on its bad case, the way CI would see it
check-tests: $(SLICE_DIR)/3_place.odb
	env $(SLICE_ENV) checks/check_cases.sh $(BUILD)/tests $(SLICE_DIR) $(FLOORPLAN_CHECK_ARGS)

check-tests-gpl: $(SLICE_DIR)/3_2_gpl.odb
	env $(SLICE_ENV) PLACED=$(SLICE_DIR)/3_2_gpl.odb checks/check_cases.sh $(BUILD)/tests $(SLICE_DIR) $(FLOORPLAN_CHECK_ARGS)

slice-early: $(SLICE_DIR)/3_place.odb
	signoff run signoff/dcr_slice.toml --early $(SLICE_DIR)/3_place.odb --out $(BUILD)/signoff/dcr_slice.early

# ============================================================================
# Slice scan chains, clock tree, routing and GDS
# ============================================================================

.PHONY: slice-port-slack slice-stitch slice-cts slice-grt slice-route slice-eco slice-final slice-gds slice-signoff

STAGE_FILES    := flow/common/libraries.tcl flow/slice/stage_report.tcl $(SLICE_SDC) /opt/signoff/sdc.tcl
FILL_CELLS     := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_ALLOW      := fake.*
SLICE_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_GDS_IN   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Scan stitch
$(SLICE_DIR)/4_1_stitch.stamp: $(SLICE_DIR)/3_place.odb FORCE
	@$(STAMP) $@ SCAN_EXCLUDE="$(SCAN_EXCLUDE)" --files $< flow/slice/scan_stitch.py

$(SLICE_DIR)/4_1_stitch.odb: $(SLICE_DIR)/4_1_stitch.stamp
	$(call run_logged, env SCAN_EXCLUDE="$(SCAN_EXCLUDE)" IN=$(SLICE_DIR)/3_place.odb OUT=$@.tmp \
	  $(FLOW_OPENROAD_PY) flow/slice/scan_stitch.py, $(SLICE_DIR)/logs/4_1_stitch.log)
	@grep "^scan_stitch:" $(SLICE_DIR)/logs/4_1_stitch.log
	@mv $@.tmp $@

# Clock tree and timing repair. The leaf sizes and the hold margin are
# derived in the design specification (clocking, and sizes and margins).
LEAF_SIZE       := 30
LEAF_DIAMETER   := 30
GATED_LEAF_SIZE := 20
HOLD_MARGIN_PS  := 9
TREE_SETTINGS   := LEAF_SIZE=$(LEAF_SIZE) LEAF_DIAMETER=$(LEAF_DIAMETER) GATED_LEAF_SIZE=$(GATED_LEAF_SIZE) \
                   HOLD_MARGIN_PS=$(HOLD_MARGIN_PS)

$(SLICE_DIR)/4_cts.stamp: $(SLICE_DIR)/4_1_stitch.odb FORCE
	@$(STAMP) $@ $(TREE_SETTINGS) --files $< flow/slice/cts.tcl flow/slice/gated_trees.tcl \
	  flow/slice/scan_reorder.tcl flow/slice/supply_pockets.tcl $(STAGE_FILES)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/4_cts.stamp
	$(call run_logged, env $(SLICE_ENV) $(TREE_SETTINGS) IN=$(SLICE_DIR)/4_1_stitch.odb OUT=$@.tmp SDC=$(SLICE_SDC) \
	  REPORT=$(SLICE_DIR)/reports/4_cts.rpt $(FLOW_OPENROAD) flow/slice/cts.tcl, \
	  $(SLICE_DIR)/logs/4_cts.log)
	flow/common/no_unmatched.sh $(SLICE_DIR)/logs/4_cts.log
	@grep -E "^(setup|hold|clock|pocket)_" $(SLICE_DIR)/reports/4_cts.rpt
	@mv $@.tmp $@

# Global route, repair and antennas
$(SLICE_DIR)/5_1_grt.stamp: $(SLICE_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) --files $< flow/slice/global_route.tcl flow/slice/supply_pockets.tcl $(STAGE_FILES)

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/5_1_grt.stamp
	$(call run_logged, env $(SLICE_ENV) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) IN=$(SLICE_DIR)/4_cts.odb OUT=$@.tmp SDC=$(SLICE_SDC) \
	  REPORT=$(SLICE_DIR)/reports/5_1_grt.rpt CONGESTION=$(SLICE_DIR)/reports/5_1_grt_congestion.rpt \
	  $(FLOW_OPENROAD) flow/slice/global_route.tcl, $(SLICE_DIR)/logs/5_1_grt.log)
	flow/common/no_unmatched.sh $(SLICE_DIR)/logs/5_1_grt.log
	@grep -E "^(setup|hold|route|pocket)_" $(SLICE_DIR)/reports/5_1_grt.rpt
	@mv $@.tmp $@

# Detailed route
$(SLICE_DIR)/5_2_route.stamp: $(SLICE_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ --files $< flow/slice/detail_route.tcl

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/5_2_route.stamp
	$(call run_logged, env $(SLICE_ENV) IN=$(SLICE_DIR)/5_1_grt.odb OUT=$@.tmp \
	  VIOLATIONS=$(SLICE_DIR)/reports/5_2_route_drc.rpt $(FLOW_OPENROAD) flow/slice/detail_route.tcl, \
	  $(SLICE_DIR)/logs/5_2_route.log)
	@grep "^detail_route:" $(SLICE_DIR)/logs/5_2_route.log
	@mv $@.tmp $@

# Setup, clock pin and hold margins by threshold-flavour swaps on the routed
# slice. The swaps are chosen on extracted parasitics and made on the routed
# database, whose wires stand. The bounds are derived in flow/slice/hold_eco.tcl.
HOLD_FLOOR_PS  := 8
SETUP_FLOOR_PS := 25
CLOCK_SLEW_PS  := 66
EARLY_PS       := 50
ECO_SETTINGS   := HOLD_FLOOR_PS=$(HOLD_FLOOR_PS) SETUP_FLOOR_PS=$(SETUP_FLOOR_PS) \
                  CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) EARLY_PS=$(EARLY_PS)

$(SLICE_DIR)/5_3_eco.stamp: $(SLICE_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ $(ECO_SETTINGS) --files $< flow/slice/hold_eco.tcl flow/top/eco_apply.tcl \
	  flow/common/stage_checks.tcl $(STAGE_FILES)

$(SLICE_DIR)/5_3_eco.odb: $(SLICE_DIR)/5_3_eco.stamp
	$(call run_logged, env $(SLICE_ENV) IN=$(SLICE_DIR)/5_2_route.odb SDC=$(SLICE_SDC) \
	  $(ECO_SETTINGS) SPEF=$(SLICE_DIR)/5_3_eco.spef SWAPS=$(SLICE_DIR)/reports/5_3_eco_swaps.txt \
	  REPORT=$(SLICE_DIR)/reports/5_3_eco.rpt $(FLOW_OPENROAD) flow/slice/hold_eco.tcl, \
	  $(SLICE_DIR)/logs/5_3_eco.log)
	$(call run_logged, env INPUT=$(SLICE_DIR)/5_2_route.odb SWAPS=$(SLICE_DIR)/reports/5_3_eco_swaps.txt \
	  OUTPUT=$@.tmp $(FLOW_OPENROAD) flow/top/eco_apply.tcl, $(SLICE_DIR)/logs/5_3_eco_apply.log)
	@grep -E "^eco_" $(SLICE_DIR)/reports/5_3_eco.rpt
	@grep "^eco_apply:" $(SLICE_DIR)/logs/5_3_eco_apply.log
	@mv $@.tmp $@

# Fill, final database, DEF, extracted timing and picture
$(SLICE_DIR)/6_final.stamp: $(SLICE_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ FILL_CELLS="$(FILL_CELLS)" --files $< flow/slice/final.tcl $(STAGE_FILES)

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/6_final.stamp
	$(call run_logged, env $(SLICE_ENV) IN=$(SLICE_DIR)/5_3_eco.odb OUT=$@.tmp SDC=$(SLICE_SDC) \
	  FILL_CELLS="$(FILL_CELLS)" DEF=$(SLICE_DIR)/6_final.def REPORT=$(SLICE_DIR)/reports/6_final.rpt \
	  SPEF=$(SLICE_DIR)/6_final.spef IMAGE=$(SLICE_DIR)/6_final.png QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) flow/slice/final.tcl, $(SLICE_DIR)/logs/6_final.log)
	flow/common/no_unmatched.sh $(SLICE_DIR)/logs/6_final.log
	@grep -E "^(setup|hold|clock_skew)_" $(SLICE_DIR)/reports/6_final.rpt
	@mv $@.tmp $@

# GDS, streamed by the platform's layer map. The LEF paths of the KLayout
# technology count from the DEF's folder, so it is written beside the DEF.
# The macros have no layout.
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SLICE_DIR)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_DIR)
	$(call run_logged, env GDS_ALLOW_EMPTY="$(GDS_ALLOW)" klayout -zz -rd design_name=dcr_slice \
	  -rd in_def=$(SLICE_DIR)/6_final.def -rd in_files="$(SLICE_GDS_IN)" -rd seal_file="" \
	  -rd out_file=$(SLICE_DIR)/6_final.tmp.gds -rd tech_file=$(SLICE_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py, $(SLICE_DIR)/logs/6_gds.log)
	@! grep -E "^\[ERROR\]|LEF Cell .* has no matching|[Ww]arning.*(via|VIA|Macro not found)" $(SLICE_DIR)/logs/6_gds.log
	@mv $(SLICE_DIR)/6_final.tmp.gds $@

# Worst slack at the slice's port groups (design specification, section 10.7)
$(SLICE_DIR)/port_slack.stamp: $(SLICE_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $< $(SLICE_DIR)/6_final.spef flow/slice/port_slack.tcl $(STAGE_FILES)

$(SLICE_DIR)/reports/port_slack.rpt: $(SLICE_DIR)/port_slack.stamp
	$(call run_logged, env $(SLICE_ENV) IN=$(SLICE_DIR)/6_final.odb SPEF=$(SLICE_DIR)/6_final.spef \
	  SDC=$(SLICE_SDC) REPORT=$@.tmp $(FLOW_OPENROAD) flow/slice/port_slack.tcl, \
	  $(SLICE_DIR)/logs/port_slack.log)
	@mv $@.tmp $@

slice-port-slack: $(SLICE_DIR)/reports/port_slack.rpt

slice-stitch: $(SLICE_DIR)/4_1_stitch.odb
slice-cts: $(SLICE_DIR)/4_cts.odb
slice-grt: $(SLICE_DIR)/5_1_grt.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-eco: $(SLICE_DIR)/5_3_eco.odb
slice-final: $(SLICE_DIR)/6_final.odb
slice-gds: $(SLICE_DIR)/6_final.gds

slice-signoff: $(SLICE_DIR)/6_final.gds
	signoff run signoff/dcr_slice.toml -j $(THREADS) --out $(BUILD)/signoff/dcr_slice_full

FORCE:

include mk/flow_top.mk
