# ============================================================================
# scripts.mk   Scan flush, clock and flat timing sign-off scripts
# ============================================================================

# The targets read the databases named below and never build them, so a
# missing database fails the script. An earlier stage is checked by naming
# its database, and an empty SPEF then takes parasitics estimated from
# placement (make clock-check-slice CLOCK_SLICE_DB=... CLOCK_SLICE_SPEF=).

.PHONY: scan-flush-slice scan-flush-top clock-check-slice clock-check-top flat-timing flat-timing-trial

SCRIPTS_DIR     := $(BUILD)/scripts
SCRIPTS_THREADS ?= 3
SCRIPTS_LIBS     = $(foreach macro,$(MACROS),--macro-liberty $(PLATFORM_DIR)/lib/$(macro).lib)
SCRIPTS_VIEWS    = $(foreach corner,SS TT FF,--view $(corner)=$(VIEWS_DIR)/dcr_slice_$(corner)_early.lib,$(VIEWS_DIR)/dcr_slice_$(corner)_late.lib)
# The clock check reads the slice's clock pin alone, from its late view
CLOCK_VIEWS      = $(foreach corner,SS FF,--view $(corner)=$(VIEWS_DIR)/dcr_slice_$(corner)_late.lib)
SCRIPTS_OPENROAD = openroad -no_init -exit -threads $(SCRIPTS_THREADS)

# $(call write_netlist,DATABASE,NETLIST)
write_netlist = mkdir -p $(dir $(2)) && env DATABASE=$(1) NETLIST=$(2) $(SCRIPTS_OPENROAD) checks/write_netlist.tcl

# $(call reported,NAME,COMMAND): the output is kept in the reports folder
reported = mkdir -p $(SCRIPTS_DIR)/reports && set -o pipefail && ( $(2) ) 2>&1 | tee $(SCRIPTS_DIR)/reports/$(1).txt

# ============================================================================
# Scan flush
# ============================================================================

SCAN_SLICE_DB ?= $(SLICE_DIR)/6_final.odb
SCAN_TOP_DB   ?= $(TOP_DIR)/6_final.odb
SCAN_FLUSH     = $(PYTHON) checks/scan_flush.py --liberty-dir $(PLATFORM_DIR)/lib --models rtl/macro_models \
                 --jobs $(SCRIPTS_THREADS)

scan-flush-slice: | $(BUILD)/platform/asap7.ready
	$(call write_netlist,$(SCAN_SLICE_DB),$(SCRIPTS_DIR)/scan_slice/dcr_slice.v)
	$(call reported,scan_flush_slice, $(SCAN_FLUSH) --top dcr_slice --chains 8 \
	  --netlist $(SCRIPTS_DIR)/scan_slice/dcr_slice.v --work $(SCRIPTS_DIR)/scan_slice/work)

scan-flush-top: | $(BUILD)/platform/asap7.ready
	$(call write_netlist,$(SCAN_SLICE_DB),$(SCRIPTS_DIR)/scan_top/dcr_slice.v)
	$(call write_netlist,$(SCAN_TOP_DB),$(SCRIPTS_DIR)/scan_top/dcr_top.v)
	$(call reported,scan_flush_top, $(SCAN_FLUSH) --top dcr_top --chains 9 \
	  --netlist $(SCRIPTS_DIR)/scan_top/dcr_slice.v --netlist $(SCRIPTS_DIR)/scan_top/dcr_top.v \
	  --work $(SCRIPTS_DIR)/scan_top/work)

# ============================================================================
# Clock skew and insertion
# ============================================================================

CLOCK_SLICE_DB   ?= $(SLICE_DIR)/6_final.odb
CLOCK_SLICE_SPEF ?= $(SLICE_DIR)/6_final.spef
CLOCK_TOP_DB     ?= $(TOP_DIR)/6_final.odb
CLOCK_TOP_SPEF   ?= $(TOP_DIR)/6_final.spef

clock-check-slice: | $(BUILD)/platform/asap7.ready
	$(call reported,clock_check_slice, $(PYTHON) checks/clock_check.py --level slice \
	  --database $(CLOCK_SLICE_DB) --spef "$(CLOCK_SLICE_SPEF)" --sdc $(SLICE_SDC) \
	  --platform-dir $(PLATFORM_DIR) $(SCRIPTS_LIBS) --threads $(SCRIPTS_THREADS) \
	  --work $(SCRIPTS_DIR)/clock_slice)

clock-check-top: | $(BUILD)/platform/asap7.ready
	$(call reported,clock_check_top, $(PYTHON) checks/clock_check.py --level top \
	  --database $(CLOCK_TOP_DB) --spef "$(CLOCK_TOP_SPEF)" --sdc $(TOP_SDC) $(CLOCK_VIEWS) \
	  --platform-dir $(PLATFORM_DIR) --threads $(SCRIPTS_THREADS) --work $(SCRIPTS_DIR)/clock_top)

# ============================================================================
# Flat timing
# ============================================================================

# The netlists are written from the final databases, from which the final
# stages also extract the SPEF files, so that their names agree. Each level
# has one SPEF for both corners, because ASAP7 has one set of extraction
# rules.
FLAT_DIR           := $(SCRIPTS_DIR)/flat
FLAT_TOP_DB        ?= $(TOP_DIR)/6_final.odb
FLAT_SLICE_DB      ?= $(SLICE_DIR)/6_final.odb
FLAT_TOP_SPEF      ?= $(TOP_DIR)/6_final.spef
FLAT_SLICE_SPEF    ?= $(SLICE_DIR)/6_final.spef
FLAT_TIMING         = $(PYTHON) checks/flat_timing.py --sdc $(TOP_SDC) --platform-dir $(PLATFORM_DIR) \
                      $(SCRIPTS_LIBS) $(SCRIPTS_VIEWS) --jobs 2

flat-timing: | $(BUILD)/platform/asap7.ready
	$(call write_netlist,$(FLAT_TOP_DB),$(FLAT_DIR)/dcr_top.v)
	$(call write_netlist,$(FLAT_SLICE_DB),$(FLAT_DIR)/dcr_slice.v)
	$(call reported,flat_timing, $(FLAT_TIMING) --top-netlist $(FLAT_DIR)/dcr_top.v \
	  --slice-netlist $(FLAT_DIR)/dcr_slice.v --top-spef $(FLAT_TOP_SPEF) --slice-spef $(FLAT_SLICE_SPEF) \
	  --work $(FLAT_DIR)/work)

# A trial on the placed top and an earlier slice, with parasitics estimated
# from placement and ideal clocks, because the top has no tree yet. It ends
# in FAIL whatever its slack, since it is no sign-off figure.
FLAT_TRIAL_DIR      := $(SCRIPTS_DIR)/flat_trial
FLAT_TRIAL_TOP_DB   ?= $(TOP_DIR)/5_place.odb
FLAT_TRIAL_SLICE_DB ?= $(SLICE_DIR)/5_1_grt.odb
corner_cells         = $(wildcard $(PLATFORM_DIR)/lib/asap7sc7p5t_*_SS_nldm_*.lib)

flat-timing-trial: | $(BUILD)/platform/asap7.ready
	mkdir -p $(FLAT_TRIAL_DIR)
	env DATABASE=$(FLAT_TRIAL_TOP_DB) NETLIST=$(FLAT_TRIAL_DIR)/dcr_top.v PLATFORM_DIR=$(PLATFORM_DIR) \
	  ESTIMATED_SPEF=$(FLAT_TRIAL_DIR)/dcr_top.spef CLOCK_LAYER=M7 \
	  LIBERTY="$(corner_cells) $(VIEWS_DIR)/dcr_slice_SS_late.lib" $(SCRIPTS_OPENROAD) checks/write_netlist.tcl
	env DATABASE=$(FLAT_TRIAL_SLICE_DB) NETLIST=$(FLAT_TRIAL_DIR)/dcr_slice.v PLATFORM_DIR=$(PLATFORM_DIR) \
	  ESTIMATED_SPEF=$(FLAT_TRIAL_DIR)/dcr_slice.spef CLOCK_LAYER=M5 \
	  LIBERTY="$(corner_cells) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro).lib)" \
	  $(SCRIPTS_OPENROAD) checks/write_netlist.tcl
	$(call reported,flat_timing_trial, $(FLAT_TIMING) --ideal-clocks --top-netlist $(FLAT_TRIAL_DIR)/dcr_top.v \
	  --slice-netlist $(FLAT_TRIAL_DIR)/dcr_slice.v --top-spef $(FLAT_TRIAL_DIR)/dcr_top.spef \
	  --slice-spef $(FLAT_TRIAL_DIR)/dcr_slice.spef --work $(FLAT_TRIAL_DIR)/work)

# ============================================================================
# Nested slice GDS
# ============================================================================

# The block's sign-off traces each slice only to its pins for wells, and
# judges shapes inside the kit's macros of a nested slice that the slice's
# own run leaves out. The slice's own run stands in for those items only if
# the block's GDS holds the slice's GDS unchanged, which this compares.
NESTED_TOP_GDS   ?= $(TOP_DIR)/6_final.gds
NESTED_SLICE_GDS ?= $(SLICE_DIR)/6_final.gds

.PHONY: nested-gds-check
nested-gds-check:
	$(call reported,nested_gds, $(PYTHON) checks/nested_gds_check.py --top-gds $(NESTED_TOP_GDS) \
	  --block-gds $(NESTED_SLICE_GDS) --cell dcr_slice --instances 8)
