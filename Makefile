# ============================================================================
# Makefile   Rancagua-DCR build, flow and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
ROB_DEPTH   := $(shell sed -n 's/^ *localparam int ROB_DEPTH *= *\([0-9]*\);.*/\1/p' rtl/dcr_pkg.sv)

.PHONY: all test sim model synth place signoff clean

all: place

include mk/sim.mk
include mk/model.mk
include mk/flow.mk
include mk/signoff.mk
include mk/scripts.mk
include mk/handoff.mk

clean:
	rm -rf $(BUILD)/*
