# ============================================================================
# sim.mk   Reference vectors and testbench runs
# ============================================================================

PYTHON      ?= python3
SIM_DIR     := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_RTL     := rtl/dcr_pkg.sv $(filter-out rtl/dcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS  := $(sort $(wildcard rtl/macro_models/*.sv))
SIM_BENCH   := tb/dcr_tb.sv
SIM_RUNS    = $(shell $(PYTHON) -c 'import json; print("\n".join(a.replace(" ", "~") for a in json.load(open("designs/dcr_top.json"))["bench"]["plusargs"]))')
SIM_PERIOD  := +period_ns=1.0

.PHONY: vectors sim sim-build sim-ivl

# ----------------------------------------------------------------------------
# Vectors from the reference model
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) model/make_vectors.py --out tests/cases --rob-depth $(ROB_DEPTH)

# ----------------------------------------------------------------------------
# Verilator, every run of designs/dcr_top.json
# ----------------------------------------------------------------------------

$(SIM_DIR)/obj/Vdcr_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --top-module dcr_tb \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(SIM_DIR)/obj -o Vdcr_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_DIR)/obj/Vdcr_tb

sim: sim-build
	@status=0; \
	for run in $(SIM_RUNS); do \
	  args="$${run//\~/ }"; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  timeout 120 $(SIM_DIR)/obj/Vdcr_tb $$args $(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$name.log | tail -1); \
	  printf "%-28s %6.1f s  %s\n" "$$name" "$$(echo "$$end - $$start" | bc)" "$$verdict"; \
	  grep -h '^FIGURE' $(SIM_DIR)/$$name.log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Icarus, four states
# ----------------------------------------------------------------------------

# Icarus cannot elaborate the variable indices into multi-dimensional arrays
# that the RTL uses, so it runs on the RTL as Yosys reads it, after proc.
$(SIM_DIR)/ivl/dcr_top_rtl.v: $(SIM_RTL) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)/ivl
	yosys -q -l $(SIM_DIR)/ivl/convert.log -p "read_slang $(SIM_RTL) $(SIM_MODELS) --top dcr_top; \
	  hierarchy -top dcr_top; proc; bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $@"

sim-ivl: $(SIM_DIR)/ivl/dcr_top_rtl.v
	iverilog -g2012 -o $(SIM_DIR)/ivl/xcheck.vvp -s dcr_xcheck_tb $< tb/dcr_xcheck_tb.sv
	vvp -n $(SIM_DIR)/ivl/xcheck.vvp > $(SIM_DIR)/ivl/xcheck.log 2>&1
	@grep -E '^(ERROR|BENCH)' $(SIM_DIR)/ivl/xcheck.log
	@grep -qx 'BENCH PASS' $(SIM_DIR)/ivl/xcheck.log
