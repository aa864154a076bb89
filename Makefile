# ============================================================================
# Makefile   Rancagua-DCR build, flow and sign-off entry points
# ============================================================================

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8
ROB_DEPTH   ?= 64

.PHONY: all test sim model synth place signoff clean

all: place

include mk/sim.mk
include mk/model.mk
include mk/flow.mk
include mk/signoff.mk

clean:
	rm -rf $(BUILD)/*
