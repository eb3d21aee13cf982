# ==============================================================================
# Makefile : build, checks and sign-off of Tilapia-LDU
# ==============================================================================

.DEFAULT_GOAL := help

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(ROOT)/build
PYTHON    ?= python3
SIGNOFF   ?= signoff
JOBS      ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVELS    := ldu_bank tilapia_ldu

include $(sort $(wildcard tools/*.mk))
include mk/docs.mk
include mk/crossing.mk
-include protocol/model.mk

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
.PHONY: help
help:
	@echo "make check      the landing checks (function, placement of the bank, proofs, early sign-off)"
	@echo "make bench      the testbench on the RTL of both levels"
	@echo "make synth-all  synthesis of both levels"
	@echo "make place      both levels through placement, with pictures"
	@echo "make signoff    every level from a clean checkout, and the own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, checked to agree"
	@echo "make model      the protocol models (outside CI)"
	@echo "make pins       pin tables of both levels from their final DEFs"
	@echo "make floorplan-note  stage places, tables and picture of the floorplan note"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------
# Each sign-off run gets its own folder, since a run empties the one it uses.
.PHONY: bench function
bench:
	$(SIGNOFF) run signoff/tilapia_ldu.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench-tilapia_ldu

function:
	$(SIGNOFF) run signoff/tilapia_ldu.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/function-tilapia_ldu
	$(SIGNOFF) run signoff/ldu_bank.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/function-ldu_bank

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------
.PHONY: place
place: ldu_bank-place ldu_bank-picture ldu_bank-views tilapia_ldu-place tilapia_ldu-picture

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------
.PHONY: check check-function check-bank-place check-proofs check-early check-own

check: check-function check-bank-place check-proofs check-early check-own
	@echo "checks: $(words $^) groups passed ($^)"

check-function: function

check-bank-place: ldu_bank-place ldu_bank-check check-floorplan-bad

# The placed bank, scan flops and stitched chains included, against its RTL
check-proofs: proof-placed-ldu_bank

check-early: ldu_bank-early-def synth-tilapia_ldu
	$(SIGNOFF) run signoff/ldu_bank.toml --early $(BUILD)/ldu_bank/early/ldu_bank.def -j $(JOBS) --out $(BUILD)/signoff/early-ldu_bank
	$(SIGNOFF) run signoff/tilapia_ldu.toml --early $(BUILD)/tilapia_ldu/synth/tilapia_ldu.v -j $(JOBS) --out $(BUILD)/signoff/early-tilapia_ldu

check-own: sim-reset-xcheck sim-reset-random slvt-ldu_bank slvt-tilapia_ldu check-part-select \
           check-clock-gates check-clock-gates-cases

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every level is rebuilt to GDS and judged by the sign-off command, the bank
# first since the top's run reads its verdict; then the project's own checks
# run on the final layouts, and each is seen to fail on its bad input.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory layout-signoff
	$(MAKE) --no-print-directory signoff-own
	$(MAKE) --no-print-directory signoff-own-cases

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# HANDOFF_SOURCE reads the routed levels from a copy instead of build/, and
# HANDOFF_OUT moves the views out of build/handoff.
.PHONY: handoff
handoff: handoff-ldu_bank handoff-tilapia_ldu check-views-bad check-views
