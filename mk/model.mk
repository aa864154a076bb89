# ============================================================================
# model.mk   Murphi protocol models checked with rumur
# ============================================================================

RUMUR          ?= rumur
MURPHI_CC      ?= cc
MURPHI_THREADS ?= 4
MURPHI_LIMIT   ?= 300
MURPHI_DIR     := $(abspath $(BUILD))/model
MURPHI_SOURCE  := $(CURDIR)/model

.PHONY: model murphi-tools murphi-runs

# ----------------------------------------------------------------------------
# Runs: model, constant overrides, and the expected result (pass, or the
# text of the error that a seeded fault must raise)
# ----------------------------------------------------------------------------

MURPHI_RUNS := messages messages_slices messages_lines \
               messages_fault_stale messages_fault_cancel messages_fault_answer messages_fault_stop \
               pipeline pipeline_lines pipeline_credit \
               pipeline_fault_stale pipeline_fault_install pipeline_fault_replay pipeline_fault_hold \
               pipeline_fault_bypass pipeline_fault_credit pipeline_fault_realloc \
               crossing crossing_glitch crossing_unregistered \
               crossing_fault_flag crossing_fault_follow crossing_fault_orphan crossing_fault_slverr

messages.model                := dcr_messages
messages.set                  := PROGRESS=false
messages.expect               := pass
messages_slices.model         := dcr_messages
messages_slices.set           := LINES=1
messages_slices.expect        := pass
messages_lines.model          := dcr_messages
messages_lines.set            := SLICES=1
messages_lines.expect         := pass
messages_fault_stale.model    := dcr_messages
messages_fault_stale.set      := LINES=1 FAULT=1
messages_fault_stale.expect   := a fill older than an answered invalidate is marked stale
messages_fault_cancel.model   := dcr_messages
messages_fault_cancel.set     := SLICES=1 FAULT=2
messages_fault_cancel.expect  := one fill request per slice
messages_fault_answer.model   := dcr_messages
messages_fault_answer.set     := LINES=1 FAULT=3
messages_fault_answer.expect  := answered table writes reached every slice
messages_fault_stop.model     := dcr_messages
messages_fault_stop.set       := SLICES=1 FAULT=4
messages_fault_stop.expect    := second fill request from one slice

pipeline.model                := dcr_pipeline
pipeline.set                  := LINES=1
pipeline.expect               := pass
pipeline_lines.model          := dcr_pipeline
pipeline_lines.set            := INJECT=false PROGRESS=false
pipeline_lines.expect         := pass
pipeline_credit.model         := dcr_pipeline
pipeline_credit.set           := FETCH_DEPTH=2 INJECT=false PROGRESS=false
pipeline_credit.expect        := pass
pipeline_fault_stale.model    := dcr_pipeline
pipeline_fault_stale.set      := FAULT=1 PROGRESS=false
pipeline_fault_stale.expect   := no stale line cached
pipeline_fault_install.model  := dcr_pipeline
pipeline_fault_install.set    := FAULT=2 PROGRESS=false
pipeline_fault_install.expect := tag or line macro read during a fill write
pipeline_fault_replay.model   := dcr_pipeline
pipeline_fault_replay.set     := FAULT=3 PROGRESS=false
pipeline_fault_replay.expect  := replay queue overflow
pipeline_fault_hold.model     := dcr_pipeline
pipeline_fault_hold.set       := FAULT=4 PROGRESS=false
pipeline_fault_hold.expect    := surface read lost to a table write
pipeline_fault_bypass.model   := dcr_pipeline
pipeline_fault_bypass.set     := FAULT=5 PROGRESS=false
pipeline_fault_bypass.expect  := old clear color after a same-cycle write
pipeline_fault_credit.model   := dcr_pipeline
pipeline_fault_credit.set     := FETCH_DEPTH=2 FAULT=6 PROGRESS=false
pipeline_fault_credit.expect  := fetch queue overflow
pipeline_fault_realloc.model  := dcr_pipeline
pipeline_fault_realloc.set    := LINES=1 FAULT=7
pipeline_fault_realloc.expect := deadlock

crossing.model                := dcr_crossing
crossing.set                  :=
crossing.expect               := pass
crossing_glitch.model         := dcr_crossing
crossing_glitch.set           := CORE_LOW_MIN=1
crossing_glitch.expect        := pass
crossing_unregistered.model   := dcr_crossing
crossing_unregistered.set     := FLAG_REGISTERED=false
crossing_unregistered.expect  := pass
crossing_fault_flag.model     := dcr_crossing
crossing_fault_flag.set       := FLAG_REGISTERED=false CORE_LOW_MIN=1
crossing_fault_flag.expect    := no response waits without an access
crossing_fault_follow.model   := dcr_crossing
crossing_fault_follow.set     := FAULT=1
crossing_fault_follow.expect  := no response waits without an access
crossing_fault_orphan.model   := dcr_crossing
crossing_fault_orphan.set     := FAULT=2
crossing_fault_orphan.expect  := no response waits without an access
crossing_fault_slverr.model   := dcr_crossing
crossing_fault_slverr.set     := FAULT=3
crossing_fault_slverr.expect  := liveness property

# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------

# The runs go one at a time, because each verifier takes MURPHI_THREADS cores.
model: murphi-tools
	@mkdir -p $(MURPHI_DIR)
	@rm -f $(MURPHI_DIR)/*.result
	@$(MAKE) --no-print-directory -j1 murphi-runs
	@printf '%-26s %-6s %12s %8s\n' run result states seconds
	@cat $(addprefix $(MURPHI_DIR)/,$(addsuffix .result,$(MURPHI_RUNS)))
	@echo "$(words $(MURPHI_RUNS)) passed, 0 failed"

murphi-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MURPHI_CC) > /dev/null || { echo "model: $(MURPHI_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }

murphi-runs: $(addprefix $(MURPHI_DIR)/,$(addsuffix .result,$(MURPHI_RUNS)))

# ----------------------------------------------------------------------------
# One run: set the constants, generate, compile, check
# ----------------------------------------------------------------------------

# A constant that is missing from the model would leave the run unchanged,
# so every override is looked up after the edit.
define murphi_run
$(MURPHI_DIR)/$(1).result: $(MURPHI_SOURCE)/$($(1).model).m mk/model.mk
	@cd $(MURPHI_DIR) && \
	sed -e '' $(foreach s,$($(1).set),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *:\).*;/\1 $(word 2,$(subst =, ,$(s)));/') \
	  $$< > $(1).m && \
	for setting in $($(1).set); do \
	  grep -Eq "^  $$$${setting%%=*} +: $$$${setting#*=};" $(1).m \
	    || { echo "model $(1): constant $$$${setting%%=*} not in $($(1).model).m"; exit 1; }; \
	done && \
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) --pack-state off --output $(1).c $(1).m && \
	$(MURPHI_CC) -O2 -mcx16 -o $(1) $(1).c -lpthread && \
	{ start=$$$$(date +%s); timeout $(MURPHI_LIMIT) ./$(1) > $(1).log 2>&1; status=$$$$?; \
	  seconds=$$$$(( $$$$(date +%s) - start )); } && \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(1).log | tail -1) && \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): time-out after $(MURPHI_LIMIT) s"; exit 1; \
	elif [ "$($(1).expect)" = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(1).log || [ -z "$$$$states" ]; then \
	    echo "model $(1): failed, see $(MURPHI_DIR)/$(1).log"; \
	    grep -m1 -A1 'error trace for the error' $(1).log; exit 1; \
	  fi; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF '$($(1).expect)' $(1).log; then \
	    echo "model $(1): seeded fault did not raise '$($(1).expect)', see $(MURPHI_DIR)/$(1).log"; exit 1; \
	  fi; \
	fi && \
	printf '%-26s %-6s %12s %8s\n' $(1) $(if $(filter pass,$($(1).expect)),pass,caught) "$$$${states:-none}" $$$$seconds > $$@
endef

$(foreach run,$(MURPHI_RUNS),$(eval $(call murphi_run,$(run))))
