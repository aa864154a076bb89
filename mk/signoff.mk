# ============================================================================
# signoff.mk   CI steps and sign-off runs
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= $(THREADS)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: pictures ci ci-xcheck ci-cases ci-function-top ci-function-slice ci-slice-gpl ci-early-slice ci-early-top \
        signoff signoff-slice signoff-top signoff-views

# ----------------------------------------------------------------------------
# CI: every step runs, and the last line counts them
# ----------------------------------------------------------------------------

CI_STEPS := ci-function-top ci-function-slice ci-xcheck ci-slice-gpl ci-cases ci-early-slice ci-early-top

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    pass=$$((pass + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    fail=$$((fail + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-cases:
	$(MAKE) --no-print-directory check-tests-gpl channel-check-cases

ci-function-top:
	$(SIGNOFF) run signoff/dcr_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function_top

ci-function-slice:
	$(SIGNOFF) run signoff/dcr_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_function_slice

ci-xcheck:
	$(MAKE) --no-print-directory sim-ivl

ci-slice-gpl:
	$(MAKE) --no-print-directory slice-ci

ci-early-slice:
	$(MAKE) --no-print-directory slice-ci
	$(SIGNOFF) run signoff/dcr_slice.toml -j $(SIGNOFF_CORES) --early $(BUILD)/dcr_slice/3_2_gpl.odb --out $(BUILD)/signoff/ci_early_slice

ci-early-top:
	$(MAKE) --no-print-directory top-synth
	$(SIGNOFF) run signoff/dcr_top.toml -j $(SIGNOFF_CORES) --early $(BUILD)/dcr_top/1_synth.v --out $(BUILD)/signoff/ci_early_top

# ----------------------------------------------------------------------------
# Sign-off of each level, slice first
# ----------------------------------------------------------------------------

# Each level is built to its GDS first. A level that ends OPEN lets the next
# one run, and its open items stand in signoff/pending. The top's timing
# views are measured before the scripts, VIEW_JOBS sessions side by side
# with VIEW_JOB_THREADS threads each: one after another, each of the six
# reading the slices' SPEF again for every load, they took most of an hour
# more (run T23's views took 46 minutes as six sessions of one thread).
VIEW_JOBS        ?= 6
VIEW_JOB_THREADS ?= 2

signoff: signoff-slice signoff-top signoff-views signoff-scripts

signoff-views: signoff-top
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) top-views THREADS=$(VIEW_JOB_THREADS)

signoff-slice: $(SLICE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/dcr_slice.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-slice $(TOP_DIR)/6_final.gds
	$(SIGNOFF) run signoff/dcr_top.toml -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Layout picture of the README, from the final slice and top
# ----------------------------------------------------------------------------

PICTURE_DIR      := $(BUILD)/pictures
PICTURE_SLICE_DB ?= $(BUILD)/dcr_slice/6_final.odb
PICTURE_TOP_DB   ?= $(BUILD)/dcr_top/6_final.odb

pictures: $(PICTURE_SLICE_DB) $(PICTURE_TOP_DB)
	mkdir -p $(PICTURE_DIR)
	DB=$(PICTURE_SLICE_DB) WIDTH=700 IMAGE=$(PICTURE_DIR)/slice.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 flow/common/picture.tcl > $(PICTURE_DIR)/slice.log 2>&1
	DB=$(PICTURE_TOP_DB) WIDTH=300 IMAGE=$(PICTURE_DIR)/top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 2 flow/common/picture.tcl > $(PICTURE_DIR)/top.log 2>&1
	convert $(PICTURE_DIR)/top.png -resize x546 $(PICTURE_DIR)/top_small.png
	convert $(PICTURE_DIR)/slice.png $(PICTURE_DIR)/top_small.png -background black -splice 12x0 +append \
	  -colors 16 PNG8:runs/layout.png

# ----------------------------------------------------------------------------
# Project sign-off scripts on the final databases
# ----------------------------------------------------------------------------

SIGNOFF_SCRIPTS := scan-flush-slice scan-flush-top clock-check-slice clock-check-top flat-timing \
                   slvt-check-final floorplan-check rebank-check top-floorplan nested-gds-check \
                   liberty-check

# SLVT share of both final levels, at most 25% each
slvt-check-final: $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	$(FLOW_OPENROAD_PY) checks/slvt_check.py $(SLICE_DIR)/6_final.odb
	$(FLOW_OPENROAD_PY) checks/slvt_check.py $(TOP_DIR)/6_final.odb

.PHONY: signoff-scripts slvt-check-final

signoff-scripts:
	@pass=0; fail=0; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$script; then \
	    pass=$$((pass + 1)); echo "signoff-scripts: $$script passed"; \
	  else \
	    fail=$$((fail + 1)); echo "signoff-scripts: $$script FAILED"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
