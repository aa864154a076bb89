# ============================================================================
# signoff.mk   CI steps and sign-off runs
# ============================================================================

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= $(THREADS)
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci ci-cases ci-function-top ci-function-slice ci-slice-gpl ci-early-slice ci-early-top \
        signoff signoff-slice signoff-top

# ----------------------------------------------------------------------------
# CI: every step runs, and the last line counts them
# ----------------------------------------------------------------------------

CI_STEPS := ci-function-top ci-function-slice ci-slice-gpl ci-cases ci-early-slice ci-early-top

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

signoff: signoff-slice signoff-top

signoff-slice:
	$(SIGNOFF) run signoff/dcr_slice.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-slice
	$(SIGNOFF) run signoff/dcr_top.toml -j $(SIGNOFF_CORES)
