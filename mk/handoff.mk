# ============================================================================
# handoff.mk   Block hand-off folder, constraints and Liberty check
# ============================================================================

.PHONY: handoff liberty-check

HANDOFF_DIR      := $(BUILD)/handoff
NETLIST_DIR      := $(BUILD)/netlists
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(SCRIPTS_THREADS)

# The run that made the databases goes into the manifest and the constraints,
# and nothing is built without it
ifneq ($(filter handoff handoff-sdc handoff-sdc-cases,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error make handoff needs HANDOFF_RUN=NAME, the run that made the final databases)
endif
endif

# The final databases that the hand-off reads, the build's own by default.
# Those of a run in another build folder can be named instead, which then
# only reads them.
HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
HANDOFF_TOP_DIR   ?= $(TOP_DIR)
HANDOFF_VIEWS_DIR ?= $(VIEWS_DIR)

# ============================================================================
# Final netlists
# ============================================================================

# $(call netlist_rules,LEVEL,DATABASE): the netlist and its power-pin copy
define netlist_rules
$(NETLIST_DIR)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ --files $(2) flow/handoff/netlist.tcl

$(NETLIST_DIR)/$(1).v: $(NETLIST_DIR)/$(1).stamp
	$$(call run_logged, env DATABASE=$(2) NETLIST=$$@.tmp POWER_NETLIST=$(NETLIST_DIR)/$(1)_power.v.tmp \
	  $$(HANDOFF_OPENROAD) flow/handoff/netlist.tcl, $(NETLIST_DIR)/logs/$(1).log)
	@mv $(NETLIST_DIR)/$(1)_power.v.tmp $(NETLIST_DIR)/$(1)_power.v
	@mv $$@.tmp $$@
endef

$(eval $(call netlist_rules,dcr_slice,$(HANDOFF_SLICE_DIR)/6_final.odb))
$(eval $(call netlist_rules,dcr_top,$(HANDOFF_TOP_DIR)/6_final.odb))

# ============================================================================
# Hand-off constraints
# ============================================================================

# Each mode's constraints are read as sign-off reads them, on the routed
# level at SS and at FF, and written out with the port budgets counted from
# the clock port, the -max values from SS and the -min values from FF. The file
# is then read alone in sta with the level's netlist and SPEF, and must give
# sign-off's arrivals and slacks at every port and the same check_setup.
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_STA     := sta -no_init -no_splash -exit -threads $(SCRIPTS_THREADS)
HANDOFF_MODES   := func scan_shift
SDC_SCRIPTS     := flow/handoff/constraints.tcl flow/handoff/plain_sdc.py checks/handoff_sdc.tcl /opt/signoff/sdc.tcl

# $(call sdc_session,LEVEL,MODE,CORNER,SIDE,DATABASE,SPEF,VIEW,PROBES)
sdc_session = $(call run_logged, env LEVEL=$(1) MODE=$(2) CORNER=$(3) SIDE=$(4) \
                LIBERTY="$(call corner_libs,$(3)) $(7)" DATABASE=$(5) SPEF=$(6) SDC=constraints/$(1)_$(2).sdc \
                OUTPUT=$(HANDOFF_SDC_DIR)/signoff/$(1)_$(2)_$(3).sdc TABLE=$(HANDOFF_SDC_DIR)/signoff/$(1)_$(2)_$(3).tsv \
                PROBES="$(8)" $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl, $(HANDOFF_SDC_DIR)/logs/$(1)_$(2)_$(3).log)

# $(call sdc_check,LEVEL,MODE,CORNER,SDC,SPEF,VIEW,LOG)
sdc_check = env LEVEL=$(1) SDC=$(4) LIBERTY="$(call corner_libs,$(3)) $(6)" NETLIST=$(NETLIST_DIR)/$(1).v \
              SPEF=$(5) TABLE=$(HANDOFF_SDC_DIR)/signoff/$(1)_$(2)_$(3).tsv $(HANDOFF_STA) checks/handoff_sdc.tcl > $(7) 2>&1

# $(call sdc_rules,LEVEL,MODE,DATABASE,SPEF,SLOW_VIEW,FAST_VIEW,PROBES)
define sdc_rules
$(HANDOFF_SDC_DIR)/$(1)_$(2).stamp: $(3) $(4) $(NETLIST_DIR)/$(1).v $(5) $(6) $(BUILD)/platform/asap7.ready FORCE
	@$$(STAMP) $$@ RUN="$$(HANDOFF_RUN)" PROBES="$(7)" --files $(3) $(4) $(NETLIST_DIR)/$(1).v $(5) $(6) \
	  constraints/$(1)_$(2).sdc $(SDC_SCRIPTS) $$(PLATFORM_STAMP)

$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc: $(HANDOFF_SDC_DIR)/$(1)_$(2).stamp
	@mkdir -p $(HANDOFF_SDC_DIR)/signoff
	$$(call sdc_session,$(1),$(2),SS,max,$(3),$(4),$(5),$(7))
	$$(call sdc_session,$(1),$(2),FF,min,$(3),$(4),$(6),$(7))
	$$(PYTHON) flow/handoff/plain_sdc.py --level $(1) --mode $(2) --source constraints/$(1)_$(2).sdc \
	  --run "$$(HANDOFF_RUN)" --slow $(HANDOFF_SDC_DIR)/signoff/$(1)_$(2)_SS.sdc $(HANDOFF_SDC_DIR)/signoff/$(1)_$(2)_SS.tsv \
	  --fast $(HANDOFF_SDC_DIR)/signoff/$(1)_$(2)_FF.sdc $(HANDOFF_SDC_DIR)/signoff/$(1)_$(2)_FF.tsv --output $$@.tmp
	@$$(call sdc_check,$(1),$(2),SS,$$@.tmp,$(4),$(5),$(HANDOFF_SDC_DIR)/logs/$(1)_$(2)_SS_check.log) || \
	  { tail -5 $(HANDOFF_SDC_DIR)/logs/$(1)_$(2)_SS_check.log; exit 1; }
	@grep "^handoff_sdc: PASS" $(HANDOFF_SDC_DIR)/logs/$(1)_$(2)_SS_check.log
	@$$(call sdc_check,$(1),$(2),FF,$$@.tmp,$(4),$(6),$(HANDOFF_SDC_DIR)/logs/$(1)_$(2)_FF_check.log) || \
	  { tail -5 $(HANDOFF_SDC_DIR)/logs/$(1)_$(2)_FF_check.log; exit 1; }
	@grep "^handoff_sdc: PASS" $(HANDOFF_SDC_DIR)/logs/$(1)_$(2)_FF_check.log
	@mv $$@.tmp $$@
endef

SLICE_PROBES := tap_valid desc_ready
TOP_PROBES   := tap_valid[0] s_axi_awvalid

$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call sdc_rules,dcr_slice,$(mode),$(HANDOFF_SLICE_DIR)/6_final.odb,$(HANDOFF_SLICE_DIR)/6_final.spef,,,$(SLICE_PROBES))) \
  $(eval $(call sdc_rules,dcr_top,$(mode),$(HANDOFF_TOP_DIR)/6_final.odb,$(HANDOFF_TOP_DIR)/6_final.spef, \
    $(HANDOFF_VIEWS_DIR)/dcr_slice_SS_late.lib,$(HANDOFF_VIEWS_DIR)/dcr_slice_FF_early.lib,$(TOP_PROBES))))

HANDOFF_SDC := $(foreach level,dcr_slice dcr_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc))

.PHONY: handoff-sdc handoff-sdc-cases

handoff-sdc: $(HANDOFF_SDC)

# The check fails on the sign-off's own written file, which keeps its
# reference pins, on the project's constraints, which source the sign-off's
# procedures, and on a hand-off file with one input budget 1 ps late
handoff-sdc-cases: $(HANDOFF_SDC_DIR)/dcr_slice_func.sdc
	@mkdir -p $(HANDOFF_SDC_DIR)/cases
	awk '!moved && /^set_input_delay .* -max / { $$2 = sprintf("%.4f", $$2 + 1); moved = 1 } { print }' \
	  $< > $(HANDOFF_SDC_DIR)/cases/late_input.sdc
	@for entry in "$(HANDOFF_SDC_DIR)/signoff/dcr_slice_func_SS.sdc=delay against a reference pin" \
	              "constraints/dcr_slice_func.sdc=names /opt" \
	              "$(HANDOFF_SDC_DIR)/cases/late_input.sdc=rise arrival"; do \
	  sdc=$${entry%%=*}; expected=$${entry#*=}; log=$(HANDOFF_SDC_DIR)/cases/$$(basename $$sdc .sdc).log; \
	  if $(call sdc_check,dcr_slice,func,SS,$$sdc,$(HANDOFF_SLICE_DIR)/6_final.spef,,$$log); then \
	    echo "handoff-sdc-cases: $$sdc passed the check" >&2; exit 1; \
	  fi; \
	  grep -q "^handoff_sdc: FAIL.*$$expected" $$log || \
	    { echo "handoff-sdc-cases: $$sdc did not fail on '$$expected'" >&2; tail -3 $$log; exit 1; }; \
	  grep "^handoff_sdc: FAIL" $$log; \
	done

# ============================================================================
# Hand-off folder
# ============================================================================

# One SPEF a level serves every corner, because the kit has one set of
# extraction rules. The final stages write it beside the database.
HANDOFF_SOURCES := $(HANDOFF_SLICE_DIR)/6_final.gds $(HANDOFF_TOP_DIR)/6_final.gds \
                   $(SLICE_LEF) $(SLICE_LIBS) $(TOP_VIEWS_DIR)/dcr_top.lef $(TOP_VIEW_LIBS) \
                   $(NETLIST_DIR)/dcr_slice.v $(NETLIST_DIR)/dcr_top.v \
                   $(HANDOFF_SLICE_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_SDC)

# $(call handoff_files,LEVEL,FOLDER,VIEWS): DESTINATION=SOURCE pairs of one level
handoff_files = $(1)/$(1).gds=$(2)/6_final.gds \
                $(1)/$(1).lef=$(3)/$(1).lef \
                $(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(1)/$(1)_$(corner)_$(side).lib=$(3)/$(1)_$(corner)_$(side).lib)) \
                $(1)/$(1).v=$(NETLIST_DIR)/$(1).v \
                $(1)/$(1)_power.v=$(NETLIST_DIR)/$(1)_power.v \
                $(1)/$(1).spef=$(2)/6_final.spef \
                $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc=$(HANDOFF_SDC_DIR)/$(1)_$(mode).sdc)

handoff: $(HANDOFF_SOURCES)
	$(PYTHON) flow/handoff/collect.py --out $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	  --spef-corners "$(VIEW_CORNERS)" \
	  $(call handoff_files,dcr_slice,$(HANDOFF_SLICE_DIR),$(VIEWS_DIR)) \
	  $(call handoff_files,dcr_top,$(HANDOFF_TOP_DIR),$(TOP_VIEWS_DIR))

# ============================================================================
# Liberty check
# ============================================================================

# The early and late views of both levels against flat timing of the routed
# block, at every corner in both modes: the top's views at its port groups, the
# slice's views at its pin groups with the top read on them, and the clock
# tree paths of both. The scan outputs are untimed in functional mode, and
# the raw resets' hold in both modes. The slice_id pins are tied off.
LIBERTY_CHECK_DIR := $(SCRIPTS_DIR)/liberty
LIBERTY_CORNERS   := SS TT FF
LIBERTY_VIEWS      = $(foreach corner,$(LIBERTY_CORNERS),$(foreach side,early late, \
                       $(TOP_VIEWS_DIR)/dcr_top_$(corner)_$(side).lib $(VIEWS_DIR)/dcr_slice_$(corner)_$(side).lib))
LIBERTY_GROUPS    := --group "tap=tap_*" --group "desc=desc_*" --group "l1req=l1req_*" \
                     --group "l1cmp=l1cmp_*" --group "l2req=l2req_*" --group "l2fill=l2fill_*" \
                     --group "s_axi=s_axi_*" --group "scan=scan_in* scan_out*" \
                     --group "reset=rst_n axi_rst_n" --free clk --free axi_clk --free scan_en \
                     --slice-group "lane=lane_in* lane_out*" --slice-group "bcast=bcast_in_* bcast_out_*" \
                     --slice-group "slice_tap=tap_*" --slice-group "slice_desc=desc_*" \
                     --slice-group "slice_l1req=l1req_*" --slice-group "slice_l1cmp=l1cmp_*" \
                     --slice-group "slice_scan=scan_in* scan_out*" --slice-group "slice_reset=rst_n" \
                     --slice-group "slice_id=slice_id*" --slice-free clk --slice-free scan_en \
                     --no-path reset:in:hold --no-path scan:out:setup:func --no-path scan:out:hold:func \
                     --no-path slice_reset:in:hold --no-path slice_id:in:setup --no-path slice_id:in:hold

liberty-check: $(NETLIST_DIR)/dcr_slice.v $(NETLIST_DIR)/dcr_top.v $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb \
               $(LIBERTY_VIEWS) | $(BUILD)/platform/asap7.ready
	$(call reported,liberty_check, $(PYTHON) checks/liberty_check.py --top-netlist $(NETLIST_DIR)/dcr_top.v \
	  --slice-netlist $(NETLIST_DIR)/dcr_slice.v --top-spef $(TOP_DIR)/6_final.spef \
	  --slice-spef $(SLICE_DIR)/6_final.spef \
	  $(foreach corner,$(LIBERTY_CORNERS),--top-early $(corner)=$(TOP_VIEWS_DIR)/dcr_top_$(corner)_early.lib \
	    --top-late $(corner)=$(TOP_VIEWS_DIR)/dcr_top_$(corner)_late.lib \
	    --slice-early $(corner)=$(VIEWS_DIR)/dcr_slice_$(corner)_early.lib \
	    --slice-late $(corner)=$(VIEWS_DIR)/dcr_slice_$(corner)_late.lib) \
	  --sdc func=constraints/dcr_top_func.sdc --sdc scan_shift=constraints/dcr_top_scan_shift.sdc \
	  --platform-dir $(PLATFORM_DIR) $(SCRIPTS_LIBS) $(LIBERTY_GROUPS) --jobs 2 --threads 2 \
	  --work $(LIBERTY_CHECK_DIR))
