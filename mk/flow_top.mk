# ============================================================================
# flow_top.mk   Slice views and top stages to placement
# ============================================================================

.PHONY: slice-views slice-views-early top-floorplan top-pins top-pdn top-bumps top-bumps-check top-place top-early \
        channel-check-cases

TOP_OPENROAD    := openroad -no_init -exit -threads $(THREADS)
TOP_OPENROAD_PY := openroad -python -exit -threads $(THREADS)

TOP_NETLIST    ?= $(TOP_DIR)/1_synth.v
SLICE_DB       ?= $(SLICE_DIR)/6_final.odb
VIEWS_DIR      := $(BUILD)/slice_views
# The top's floorplan reads the abstract of SLICE_EARLY_DB, by default the
# routed slice. The slice after its global route
# (SLICE_EARLY_DB=$(SLICE_DIR)/5_1_grt.odb) lets the top's floorplan start
# while the slice routes, and the ECO stage checks that both abstracts agree.
# Every timing stage reads the routed slice's views.
SLICE_EARLY_DB ?= $(SLICE_DIR)/6_final.odb
EARLY_DIR      := $(BUILD)/slice_views_early

place: top-place

# ============================================================================
# Timing views
# ============================================================================

# Each level's port timing is measured on its final netlist and SPEF, a top
# read flat with its slices, one corner and one mode a session, at the index
# points below. The measurements of both modes make the early and the late
# view of a corner. The index points span the transitions and loads that
# the constraints allow (design specification, section 10.9).
VIEW_CORNERS      := SS TT FF
VIEW_MODES        := func scan_shift
VIEW_CLOCK_SLEWS  := 0 10 20 40 80 160 320
VIEW_DATA_SLEWS   := 5 10 20 40 80 160 320
VIEW_LOADS        := 1 2.5 5 10 20 40 80
VIEW_SETTINGS     := CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" DATA_SLEWS="$(VIEW_DATA_SLEWS)" LOADS="$(VIEW_LOADS)" \
                     SCAN_ENABLE=scan_en
VIEW_STA          := sta -no_init -no_splash -exit -threads $(THREADS)
VIEW_NETLISTS     := $(BUILD)/netlists

SLICE_LEF         := $(VIEWS_DIR)/dcr_slice.lef
EARLY_LEF         := $(EARLY_DIR)/dcr_slice.lef
SLICE_LIBS        := $(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(VIEWS_DIR)/dcr_slice_$(corner)_$(side).lib))
# Mean register insertion of each corner, which the top balances to
SLICE_INSERTIONS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dcr_slice_$(corner).insertion)

# $(call corner_libs,CORNER): the cell and macro Liberty files of one corner
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA, \
                $(wildcard $(PLATFORM_DIR)/lib/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib))) \
              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro).lib)
# A cell library of the corner, for the views' nominal conditions
view_cells = $(wildcard $(PLATFORM_DIR)/lib/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib)

slice-views: $(SLICE_LEF) $(SLICE_LIBS)

# $(call abstract_rules,DIR,DB)
define abstract_rules
$(1)/abstract.stamp: $(2) FORCE
	@$$(STAMP) $$@ --files $(2) flow/slice_views/abstract.tcl

$(1)/dcr_slice.lef: $(1)/abstract.stamp
	$$(call run_logged, env SLICE_DB=$(2) OUTPUT=$$@.tmp \
	  $$(TOP_OPENROAD) flow/slice_views/abstract.tcl, $(1)/logs/abstract.log)
	@mv $$@.tmp $$@
endef

$(eval $(call abstract_rules,$(VIEWS_DIR),$(SLICE_DB)))
$(eval $(call abstract_rules,$(EARLY_DIR),$(SLICE_EARLY_DB)))

# $(call measure_rules,LEVEL,DIR,CORNER,MODE,NETLISTS,SPEF,INSTANCE_SPEF,CLOCKS,BOUNDED,DERATE_SDC)
define measure_rules
$(2)/measure/$(1)_$(3)_$(4).stamp: $(5) $(6) $(lastword $(subst =, ,$(7))) $(BUILD)/platform/asap7.ready FORCE
	@mkdir -p $(2)/measure
	@$$(STAMP) $$@ $$(VIEW_SETTINGS) CLOCKS="$(strip $(8))" BOUNDED="$(strip $(9))" \
	  --files $(5) $(6) $(lastword $(subst =, ,$(7))) $(10) flow/views/measure.tcl /opt/signoff/sdc.tcl $$(PLATFORM_STAMP)

$(2)/measure/$(1)_$(3)_$(4).tsv: $(2)/measure/$(1)_$(3)_$(4).stamp
	$$(call run_logged, env $$(VIEW_SETTINGS) LEVEL=$(1) CORNER=$(3) MODE=$(4) \
	  LIBERTY="$$(call corner_libs,$(3))" NETLISTS="$(strip $(5))" SPEF=$(strip $(6)) INSTANCE_SPEF="$(strip $(7))" \
	  CLOCKS="$(strip $(8))" BOUNDED="$(strip $(9))" DERATE_SDC="$(strip $(10))" OUTPUT=$$@ \
	  $$(VIEW_STA) flow/views/measure.tcl, $(2)/logs/measure_$(3)_$(4).log)
endef

# $(call liberty_rules,LEVEL,DIR,CORNER,LEF,INSERTION)
define liberty_rules
$(2)/$(1)_$(3)_late.lib: $(foreach mode,$(VIEW_MODES),$(2)/measure/$(1)_$(3)_$(mode).tsv) $(4) flow/views/liberty.py
	$$(PYTHON) flow/views/liberty.py --level $(1) --corner $(3) \
	  $(foreach mode,$(VIEW_MODES),--measure $(mode)=$(2)/measure/$(1)_$(3)_$(mode).tsv) \
	  --lef $(4) --cells $$(call view_cells,$(3)) --scan-enable scan_en \
	  --early $(2)/$(1)_$(3)_early.lib --late $$@ $(5)

$(2)/$(1)_$(3)_early.lib: $(2)/$(1)_$(3)_late.lib
endef

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES), \
  $(eval $(call measure_rules,dcr_slice,$(VIEWS_DIR),$(corner),$(mode),$(VIEW_NETLISTS)/dcr_slice.v, \
    $(SLICE_DIR)/6_final.spef,,clk,rst_n,$(SLICE_SDC)))))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call liberty_rules,dcr_slice,$(VIEWS_DIR),$(corner),$(SLICE_LEF), \
    --insertion $(VIEWS_DIR)/dcr_slice_$(corner).insertion)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS_DIR)/dcr_slice_$(corner).insertion: $(VIEWS_DIR)/dcr_slice_$(corner)_late.lib))

# ============================================================================
# Top floorplan
# ============================================================================

TOP_CHANNEL       := 10
STRIP_UTILIZATION := 0.40

TOP_ENV           := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
TOP_LEFS          := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_FLOORPLAN_SET := CHANNEL_UM=$(TOP_CHANNEL) STRIP_UTILIZATION=$(STRIP_UTILIZATION)

$(TOP_DIR)/2_floorplan.stamp: $(TOP_NETLIST) $(EARLY_LEF) $(BUILD)/platform/asap7.ready FORCE
	@$(STAMP) $@ $(TOP_FLOORPLAN_SET) \
	  --files $(TOP_NETLIST) $(EARLY_LEF) flow/top/floorplan.py $(PLATFORM_STAMP)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call run_logged, env $(TOP_ENV) $(TOP_FLOORPLAN_SET) TOP_NETLIST=$(TOP_NETLIST) \
	  LEF_FILES="$(TOP_LEFS) $(EARLY_LEF)" OUTPUT=$@.tmp $(TOP_OPENROAD_PY) flow/top/floorplan.py, \
	  $(TOP_DIR)/logs/2_floorplan.log)
	@grep "^floorplan:" $(TOP_DIR)/logs/2_floorplan.log
	@mv $@.tmp $@

# The channels between the slices are held to the specification's limit
$(TOP_DIR)/reports/channel_check.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/2_floorplan.odb checks/channel_check.py

$(TOP_DIR)/reports/channel_check.txt: $(TOP_DIR)/reports/channel_check.stamp
	$(call run_logged, $(TOP_OPENROAD_PY) checks/channel_check.py $(TOP_DIR)/2_floorplan.odb, $@.tmp)
	@tail -1 $@.tmp
	@mv $@.tmp $@

top-floorplan: $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/reports/channel_check.txt

# ============================================================================
# Top pins and power grid
# ============================================================================

$(TOP_DIR)/3_pins.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/2_floorplan.odb flow/top/pins.py

$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/3_pins.stamp | $(TOP_DIR)/reports/channel_check.txt
	$(call run_logged, env $(TOP_ENV) INPUT=$(TOP_DIR)/2_floorplan.odb OUTPUT=$@.tmp \
	  $(TOP_OPENROAD_PY) flow/top/pins.py, $(TOP_DIR)/logs/3_pins.log)
	@grep "^pins:" $(TOP_DIR)/logs/3_pins.log
	@mv $@.tmp $@

$(TOP_DIR)/4_pdn.stamp: $(TOP_DIR)/3_pins.odb FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/3_pins.odb flow/top/pdn.tcl flow/common/stage_checks.tcl

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/4_pdn.stamp
	$(call run_logged, env $(TOP_ENV) INPUT=$(TOP_DIR)/3_pins.odb OUTPUT=$@.tmp \
	  $(TOP_OPENROAD) flow/top/pdn.tcl, $(TOP_DIR)/logs/4_pdn.log)
	@grep "^check_" $(TOP_DIR)/logs/4_pdn.log
	@mv $@.tmp $@

top-pins: $(TOP_DIR)/3_pins.odb
top-pdn: $(TOP_DIR)/4_pdn.odb

# Bump feed points for the drop analysis of sign-off. The committed copy must
# follow the grid, so a stale one stops the flow until make top-bumps renews it.
BUMP_SET := BUMP_PITCH_UM=25 BUMP_PAD_UM=16

$(TOP_DIR)/4_pdn_bumps.stamp: $(TOP_DIR)/4_pdn.odb FORCE
	@$(STAMP) $@ $(BUMP_SET) --files $(TOP_DIR)/4_pdn.odb flow/top/bumps.py

$(TOP_DIR)/4_pdn_bumps.toml: $(TOP_DIR)/4_pdn_bumps.stamp
	$(call run_logged, env $(BUMP_SET) INPUT=$(TOP_DIR)/4_pdn.odb OUTPUT=$@.tmp \
	  $(TOP_OPENROAD_PY) flow/top/bumps.py, \
	  $(TOP_DIR)/logs/4_pdn_bumps.log)
	@grep "^bumps:" $(TOP_DIR)/logs/4_pdn_bumps.log
	@mv $@.tmp $@

top-bumps: $(TOP_DIR)/4_pdn_bumps.toml
	cp $< signoff/dcr_top_bumps.toml

top-bumps-check: $(TOP_DIR)/4_pdn_bumps.toml
	@cmp -s $< signoff/dcr_top_bumps.toml || \
	  { echo "signoff/dcr_top_bumps.toml does not match the grid: run make top-bumps" >&2; exit 1; }

# ============================================================================
# Top placement
# ============================================================================

TOP_SDC          := constraints/dcr_top_func.sdc
TOP_DENSITY      := 0.70
TOP_PLACE_SET    := TOP_DENSITY=$(TOP_DENSITY)
TOP_PLACE_FILES  := flow/top/place.tcl flow/top/clock_balance.tcl flow/common/libraries.tcl flow/common/stage_checks.tcl \
                    $(TOP_SDC) /opt/signoff/sdc.tcl

$(TOP_DIR)/5_place.stamp: $(TOP_DIR)/4_pdn.odb $(SLICE_LIBS) top-bumps-check FORCE
	@$(STAMP) $@ $(TOP_PLACE_SET) \
	  --files $(TOP_DIR)/4_pdn.odb $(SLICE_LIBS) $(TOP_PLACE_FILES) $(PLATFORM_STAMP)

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_place.stamp
	$(call run_logged, env $(TOP_ENV) $(TOP_PLACE_SET) MACROS= INPUT=$(TOP_DIR)/4_pdn.odb \
	  OUTPUT=$@.tmp SDC=$(TOP_SDC) SLICE_VIEWS=$(VIEWS_DIR) REPORTS=$(TOP_DIR)/reports \
	  IMAGE=$(TOP_DIR)/5_place.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/top/place.tcl, $(TOP_DIR)/logs/5_place.log)
	flow/common/no_unmatched.sh $(TOP_DIR)/logs/5_place.log
	@cat $(TOP_DIR)/reports/5_place_summary.txt
	@mv $@.tmp $@

top-place: $(TOP_DIR)/5_place.odb

top-early: $(TOP_DIR)/5_place.odb
	signoff run signoff/dcr_top.toml -j $(THREADS) --early $(TOP_DIR)/5_place.odb \
	  --out $(BUILD)/signoff/dcr_top.early

# ============================================================================
# Check cases
# ============================================================================

# The channel check passes a plain column and fails one with a wide channel
channel-check-cases:
	$(TOP_OPENROAD_PY) checks/channel_check.py --lef tests/cases/channel/column.lef \
	  tests/cases/channel/column.def
	! $(TOP_OPENROAD_PY) checks/channel_check.py --lef tests/cases/channel/column.lef \
	  tests/cases/channel/wide_channel.def

# ============================================================================
# Top scan chain, clock trees, routing and GDS
# ============================================================================

.PHONY: top-scan top-cts top-grt top-route top-eco top-final top-gds top-stage-cases

TOP_STAGE_SET   := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MACROS= SDC=$(TOP_SDC) SLICE_VIEWS=$(VIEWS_DIR)
TOP_STAGE_FILES := flow/common/libraries.tcl flow/common/stage_checks.tcl flow/slice/stage_report.tcl \
                   $(TOP_SDC) /opt/signoff/sdc.tcl $(SLICE_LIBS) $(SLICE_INSERTIONS) $(PLATFORM_STAMP)
TOP_FINAL_SET   := $(TOP_STAGE_SET)
TOP_FINAL_FILES := $(TOP_STAGE_FILES)

# Chain 8 through the top's own flops, the synchronizers left out
$(TOP_DIR)/6_1_scan.stamp: $(TOP_DIR)/5_place.odb FORCE
	@$(STAMP) $@ SCAN_EXCLUDE="$(SCAN_EXCLUDE)" --files $(TOP_DIR)/5_place.odb flow/top/scan_chain.py

$(TOP_DIR)/6_1_scan.odb: $(TOP_DIR)/6_1_scan.stamp
	$(call run_logged, env SCAN_EXCLUDE="$(SCAN_EXCLUDE)" INPUT=$(TOP_DIR)/5_place.odb OUTPUT=$@.tmp \
	  $(TOP_OPENROAD_PY) flow/top/scan_chain.py, $(TOP_DIR)/logs/6_1_scan.log)
	@grep "^scan_chain:" $(TOP_DIR)/logs/6_1_scan.log
	@mv $@.tmp $@

# Clock trees balanced to the slice registers, and timing repair. The stage
# fails where an arrival strays more than BALANCE_LIMIT_PS from the slices.
# The leaf sizes and the hold margin are derived in the design
# specification (clocking, and sizes and margins).
BALANCE_LIMIT_PS   := 20
TOP_LEAF_SIZE      := 40
TOP_LEAF_DIAMETER  := 40
TOP_HOLD_MARGIN_PS := 10
ROUTE_DRIFT_SS_PS  := 17
ROUTE_DRIFT_FF_PS  := 15
TOP_TREE_SETTINGS  := LEAF_SIZE=$(TOP_LEAF_SIZE) LEAF_DIAMETER=$(TOP_LEAF_DIAMETER) \
                      HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) ROUTE_DRIFT_SS_PS=$(ROUTE_DRIFT_SS_PS) \
                      ROUTE_DRIFT_FF_PS=$(ROUTE_DRIFT_FF_PS)

$(TOP_DIR)/6_2_cts.stamp: $(TOP_DIR)/6_1_scan.odb FORCE
	@$(STAMP) $@ BALANCE_LIMIT_PS=$(BALANCE_LIMIT_PS) $(TOP_TREE_SETTINGS) --files $(TOP_DIR)/6_1_scan.odb \
	  flow/top/cts.tcl flow/top/clock_balance.tcl $(TOP_STAGE_FILES)

$(TOP_DIR)/6_2_cts.odb: $(TOP_DIR)/6_2_cts.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(call run_logged, env $(TOP_STAGE_SET) BALANCE_LIMIT_PS=$(BALANCE_LIMIT_PS) $(TOP_TREE_SETTINGS) \
	  INPUT=$(TOP_DIR)/6_1_scan.odb OUTPUT=$@.tmp REPORT=$(TOP_DIR)/reports/6_2_cts.rpt \
	  $(TOP_OPENROAD) flow/top/cts.tcl, $(TOP_DIR)/logs/6_2_cts.log)
	flow/common/no_unmatched.sh $(TOP_DIR)/logs/6_2_cts.log
	@grep -E "^(setup|hold|slice_pin_skew|balance)_" $(TOP_DIR)/reports/6_2_cts.rpt
	@mv $@.tmp $@

top-scan: $(TOP_DIR)/6_1_scan.odb
top-cts: $(TOP_DIR)/6_2_cts.odb

# Global route, repair and antennas
$(TOP_DIR)/6_3_grt.stamp: $(TOP_DIR)/6_2_cts.odb FORCE
	@$(STAMP) $@ HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) --files $(TOP_DIR)/6_2_cts.odb flow/top/global_route.tcl \
	  flow/top/clock_balance.tcl $(TOP_STAGE_FILES)

$(TOP_DIR)/6_3_grt.odb: $(TOP_DIR)/6_3_grt.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(call run_logged, env $(TOP_STAGE_SET) HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) INPUT=$(TOP_DIR)/6_2_cts.odb OUTPUT=$@.tmp \
	  REPORT=$(TOP_DIR)/reports/6_3_grt.rpt CONGESTION=$(TOP_DIR)/reports/6_3_grt_congestion.rpt \
	  $(TOP_OPENROAD) flow/top/global_route.tcl, $(TOP_DIR)/logs/6_3_grt.log)
	flow/common/no_unmatched.sh $(TOP_DIR)/logs/6_3_grt.log
	@grep -E "^(setup|hold|route|balance)_" $(TOP_DIR)/reports/6_3_grt.rpt
	@mv $@.tmp $@

# Detailed route
$(TOP_DIR)/6_4_route.stamp: $(TOP_DIR)/6_3_grt.odb FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/6_3_grt.odb flow/top/detail_route.tcl

$(TOP_DIR)/6_4_route.odb: $(TOP_DIR)/6_4_route.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(call run_logged, env $(TOP_STAGE_SET) INPUT=$(TOP_DIR)/6_3_grt.odb OUTPUT=$@.tmp \
	  VIOLATIONS=$(TOP_DIR)/reports/6_4_route_drc.rpt $(TOP_OPENROAD) flow/top/detail_route.tcl, \
	  $(TOP_DIR)/logs/6_4_route.log)
	@grep "^detail_route:" $(TOP_DIR)/logs/6_4_route.log
	@mv $@.tmp $@

# Clock balance to the final slice views and hold by Vt swaps on the routed
# layout, each hold swap keeping HOLD_SETUP_MARGIN_PS of setup. The early
# and final abstracts must agree on pins and routing layers first.
HOLD_SETUP_MARGIN_PS := 20
# Each tree swap is kept only while setup at SS stays at this floor or
# above and hold at FF and SS at the other (or at their start, if lower).
# The hold floor is the block's flat margin of 5 ps and the 2 ps by which
# the views may be optimistic.
TREE_SETUP_FLOOR_PS  := 5
TREE_HOLD_FLOOR_PS   := 7
# Hold swaps take every endpoint under 8 ps: the block's 5 ps, the 0.5 ps
# by which flat timing read the top worse (run T16) and the views' 2 ps,
# rounded up
TOP_HOLD_FLOOR_PS    := 8

$(TOP_DIR)/6_5_eco.stamp: $(TOP_DIR)/6_4_route.odb $(SLICE_LEF) $(EARLY_LEF) $(SLICE_LIBS) FORCE
	@$(STAMP) $@ HOLD_SETUP_MARGIN_PS=$(HOLD_SETUP_MARGIN_PS) TREE_SETUP_FLOOR_PS=$(TREE_SETUP_FLOOR_PS) \
	  TREE_HOLD_FLOOR_PS=$(TREE_HOLD_FLOOR_PS) HOLD_FLOOR_PS=$(TOP_HOLD_FLOOR_PS) --files $(TOP_DIR)/6_4_route.odb $(SLICE_LEF) $(EARLY_LEF) flow/top/eco.tcl \
	  flow/top/eco_apply.tcl flow/top/lef_same.py flow/top/clock_balance.tcl $(TOP_FINAL_FILES)

$(TOP_DIR)/6_5_eco.odb: $(TOP_DIR)/6_5_eco.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(PYTHON) flow/top/lef_same.py $(EARLY_LEF) $(SLICE_LEF)
	$(call run_logged, env $(TOP_FINAL_SET) HOLD_SETUP_MARGIN_PS=$(HOLD_SETUP_MARGIN_PS) \
	  TREE_SETUP_FLOOR_PS=$(TREE_SETUP_FLOOR_PS) TREE_HOLD_FLOOR_PS=$(TREE_HOLD_FLOOR_PS) \
	  HOLD_FLOOR_PS=$(TOP_HOLD_FLOOR_PS) INPUT=$(TOP_DIR)/6_4_route.odb SWAPS=$(TOP_DIR)/6_5_eco.swaps \
	  SPEF=$(TOP_DIR)/6_5_eco.spef REPORT=$(TOP_DIR)/reports/6_5_eco.rpt \
	  $(TOP_OPENROAD) flow/top/eco.tcl, $(TOP_DIR)/logs/6_5_eco.log)
	flow/common/no_unmatched.sh $(TOP_DIR)/logs/6_5_eco.log
	@grep -E "^eco:" $(TOP_DIR)/logs/6_5_eco.log
	@grep -E "^(start_)?(setup_wns|hold_wns|balance_worst)" $(TOP_DIR)/reports/6_5_eco.rpt
	$(call run_logged, env INPUT=$(TOP_DIR)/6_4_route.odb SWAPS=$(TOP_DIR)/6_5_eco.swaps OUTPUT=$@.tmp \
	  $(TOP_OPENROAD) flow/top/eco_apply.tcl, $(TOP_DIR)/logs/6_5_eco_apply.log)
	flow/common/no_unmatched.sh $(TOP_DIR)/logs/6_5_eco_apply.log
	@grep -E "^eco_apply:" $(TOP_DIR)/logs/6_5_eco_apply.log
	@mv $@.tmp $@

# Fill, final database, DEF, netlist, extracted timing and picture
$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/6_5_eco.odb $(SLICE_LIBS) FORCE
	@$(STAMP) $@ FILL_CELLS="$(FILL_CELLS)" --files $(TOP_DIR)/6_5_eco.odb flow/top/final.tcl \
	  flow/top/clock_balance.tcl $(TOP_FINAL_FILES)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(call run_logged, env $(TOP_FINAL_SET) FILL_CELLS="$(FILL_CELLS)" INPUT=$(TOP_DIR)/6_5_eco.odb \
	  OUTPUT=$@.tmp DEF=$(TOP_DIR)/6_final.def NETLIST=$(TOP_DIR)/6_final.v \
	  SPEF=$(TOP_DIR)/6_final.spef REPORT=$(TOP_DIR)/reports/6_final.rpt \
	  IMAGE=$(TOP_DIR)/6_final.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/top/final.tcl, $(TOP_DIR)/logs/6_final.log)
	flow/common/no_unmatched.sh $(TOP_DIR)/logs/6_final.log
	@grep -E "^(setup|hold|slice_pin_skew|balance)_" $(TOP_DIR)/reports/6_final.rpt
	set -o pipefail; env TRACE_ONLY=1 INPUT=$@.tmp $(TOP_OPENROAD_PY) flow/top/scan_chain.py 2>&1 | grep "^scan_chain:"
	@mv $@.tmp $@

# GDS with the slice's own layout merged in. The slice is streamed by its own
# flow, so its GDS is only checked for here, and a change to it streams the
# top again. The LEF paths of the KLayout technology count from the DEF's
# folder, so it is written beside the DEF.
TOP_SLICE_GDS := $(SLICE_DIR)/6_final.gds
TOP_GDS_IN    := $(SLICE_GDS_IN) $(TOP_SLICE_GDS)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(wildcard $(TOP_SLICE_GDS))
	@test -f $(TOP_SLICE_GDS) || \
	  { echo "$(TOP_SLICE_GDS) is missing: the top's GDS needs the slice streamed first (make slice-gds)" >&2; exit 1; }
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEFS) $(SLICE_LEF) --reference-dir $(TOP_DIR)
	$(call run_logged, env GDS_ALLOW_EMPTY="$(GDS_ALLOW)" klayout -zz -rd design_name=dcr_top \
	  -rd in_def=$(TOP_DIR)/6_final.def -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" \
	  -rd out_file=$(TOP_DIR)/6_final.tmp.gds -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py, $(TOP_DIR)/logs/6_gds.log)
	@! grep -E "^\[ERROR\]|LEF Cell .* has no matching|[Ww]arning.*(via|VIA|Macro not found)" $(TOP_DIR)/logs/6_gds.log
	@mv $(TOP_DIR)/6_final.tmp.gds $@

top-grt: $(TOP_DIR)/6_3_grt.odb
top-route: $(TOP_DIR)/6_4_route.odb
top-eco: $(TOP_DIR)/6_5_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# The chain trace and the clock balance fail on damaged copies of the stages
top-stage-cases: $(TOP_DIR)/6_1_scan.odb $(TOP_DIR)/6_2_cts.odb
	env $(TOP_STAGE_SET) BALANCE_LIMIT_PS=$(BALANCE_LIMIT_PS) flow/top/stage_cases.sh $(TOP_DIR)/stage_cases \
	  $(TOP_DIR)/6_1_scan.odb $(TOP_DIR)/6_2_cts.odb

# ============================================================================
# Block hand-off views
# ============================================================================

.PHONY: top-views

TOP_VIEWS_DIR := $(BUILD)/dcr_top_views
TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(TOP_VIEWS_DIR)/dcr_top_$(corner)_$(side).lib))

top-views: $(TOP_VIEWS_DIR)/dcr_top.lef $(TOP_VIEW_LIBS)

$(TOP_VIEWS_DIR)/abstract.stamp: $(TOP_DIR)/6_final.odb FORCE
	@$(STAMP) $@ --files $(TOP_DIR)/6_final.odb flow/slice_views/abstract.tcl

$(TOP_VIEWS_DIR)/dcr_top.lef: $(TOP_VIEWS_DIR)/abstract.stamp
	$(call run_logged, env SLICE_DB=$(TOP_DIR)/6_final.odb OUTPUT=$@.tmp \
	  $(TOP_OPENROAD) flow/slice_views/abstract.tcl, $(TOP_VIEWS_DIR)/logs/abstract.log)
	@mv $@.tmp $@

# The block is measured flat, every slice with its own netlist and SPEF, and
# its typical-only macros take the slice constraints' derate
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES), \
  $(eval $(call measure_rules,dcr_top,$(TOP_VIEWS_DIR),$(corner),$(mode), \
    $(VIEW_NETLISTS)/dcr_slice.v $(VIEW_NETLISTS)/dcr_top.v,$(TOP_DIR)/6_final.spef, \
    dcr_slice=$(SLICE_DIR)/6_final.spef,clk axi_clk,rst_n axi_rst_n,$(TOP_SDC) $(SLICE_SDC)))))
$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call liberty_rules,dcr_top,$(TOP_VIEWS_DIR),$(corner),$(TOP_VIEWS_DIR)/dcr_top.lef,)))
