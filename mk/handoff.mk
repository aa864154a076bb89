# ============================================================================
# handoff.mk   Block hand-off folder and Liberty check
# ============================================================================

.PHONY: handoff liberty-check

HANDOFF_DIR      := $(BUILD)/handoff
NETLIST_DIR      := $(BUILD)/netlists
HANDOFF_OPENROAD := openroad -no_init -exit -threads $(SCRIPTS_THREADS)

# The run that made the databases goes into the manifest, and nothing is
# built without it
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error make handoff needs HANDOFF_RUN=NAME, the run that made the final databases)
endif
endif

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

$(eval $(call netlist_rules,dcr_slice,$(SLICE_DIR)/6_final.odb))
$(eval $(call netlist_rules,dcr_top,$(TOP_DIR)/6_final.odb))

# ============================================================================
# Hand-off folder
# ============================================================================

# One SPEF a level serves every corner, because the kit has one set of
# extraction rules. The final stages write it beside the database.
HANDOFF_SOURCES := $(SLICE_DIR)/6_final.gds $(TOP_DIR)/6_final.gds \
                   $(SLICE_LEF) $(SLICE_LIBS) $(TOP_VIEWS_DIR)/dcr_top.lef $(TOP_VIEW_LIBS) \
                   $(NETLIST_DIR)/dcr_slice.v $(NETLIST_DIR)/dcr_top.v \
                   $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb

# $(call handoff_files,LEVEL,FOLDER,VIEWS): DESTINATION=SOURCE pairs of one level
handoff_files = $(1)/$(1).gds=$(2)/6_final.gds \
                $(1)/$(1).lef=$(3)/$(1).lef \
                $(foreach corner,$(VIEW_CORNERS),$(foreach side,early late,$(1)/$(1)_$(corner)_$(side).lib=$(3)/$(1)_$(corner)_$(side).lib)) \
                $(1)/$(1).v=$(NETLIST_DIR)/$(1).v \
                $(1)/$(1)_power.v=$(NETLIST_DIR)/$(1)_power.v \
                $(1)/$(1).spef=$(2)/6_final.spef \
                $(foreach mode,func scan_shift,$(1)/$(1)_$(mode).sdc=constraints/$(1)_$(mode).sdc)

handoff: $(HANDOFF_SOURCES)
	$(PYTHON) flow/handoff/collect.py --out $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	  --spef-corners "$(VIEW_CORNERS)" \
	  $(call handoff_files,dcr_slice,$(SLICE_DIR),$(VIEWS_DIR)) \
	  $(call handoff_files,dcr_top,$(TOP_DIR),$(TOP_VIEWS_DIR))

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
