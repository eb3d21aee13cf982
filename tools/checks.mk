# ==============================================================================
# checks.mk : scan flush simulation of both levels in poppy
# ==============================================================================

CHECKS_TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECKS_TOOLS_ROOT)/tools/synth.mk
include $(CHECKS_TOOLS_ROOT)/mk/checks.mk

POPPY      ?= poppy
SCAN_SEED  ?= 1

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# gatesyn writes a model without delays for each cell of the slow Liberty of
# every flavour. It writes none for the clock gates, whose model comes with
# the testbench. Every flop here updates on a nonblocking assignment, so flops
# behind clock buffers of different depth shift without races.
SCAN_CELL_LIBS = $(foreach vt,L R SL,$(call vt_packed,$(vt)) $(call vt_plain,$(vt)))

$(CHECKS_BUILD)/cells.v: $(SCAN_CELL_LIBS)
	@mkdir -p $(@D)
	$(GATESYN) models $(foreach lib,$^,--lib $(lib)) -o $@.part > $(@D)/cells.log 2>&1 \
	  || { cat $(@D)/cells.log; exit 1; }
	mv $@.part $@

SCAN_MACRO_MODELS = $(foreach macro,$(CHECK_BANK_MACROS) $(CHECK_TOP_MACROS),$(CHECKS_ROOT)/macros/$(macro).sv)
SCAN_LEFS         = $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef))

# ------------------------------------------------------------------------------
# Flush of one level
# ------------------------------------------------------------------------------
# The script traces each chain for its inversions, takes its length from the
# stitch step, and writes a testbench that shifts a random pattern through
# every chain with scan enable high. Both must pass: a chain that the trace
# cannot follow still gets its simulation, from the stitched length.
# Arguments: name, level, netlist, netlist of the bank or nothing, stitch log,
# stitch log of the bank or nothing, folder.
define scan_flush
	@mkdir -p $(7)
	@echo "scan flush of $(1)"
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_flush.py --level $(2) --netlist $(3) \
	  $(if $(4),--bank-netlist $(4)) --stitch-log $(5) $(if $(6),--bank-stitch-log $(6)) \
	  $(SCAN_LEFS) --bench $(7)/$(1)_tb.sv > $(7)/$(1).txt; trace=$$?; \
	  cat $(7)/$(1).txt; \
	  test -f $(7)/$(1)_tb.sv || exit 1; \
	  printf '%s\n' $(3) $(4) $(CHECKS_BUILD)/cells.v $(SCAN_MACRO_MODELS) $(7)/$(1)_tb.sv > $(7)/$(1).f; \
	  $(POPPY) sim -f $(7)/$(1).f --top scan_flush_tb --seed $(SCAN_SEED) > $(7)/$(1)_sim.log 2>&1; sim=$$?; \
	  grep -E '^(chain|SCAN|ERROR)' $(7)/$(1)_sim.log; \
	  test $$trace -eq 0 -a $$sim -eq 0 && grep -q '^SCAN FLUSH PASS' $(7)/$(1)_sim.log
endef

scan-flush-ldu_bank: $(CHECK_DIR)/ldu_bank.v $(CHECKS_BUILD)/cells.v $(CHECKS_ROOT)/scripts/scan_flush.py
	$(call scan_flush,scan_ldu_bank,ldu_bank,$(CHECK_DIR)/ldu_bank.v,,$(call check_stitch_log,ldu_bank),,$(CHECK_DIR))

scan-flush-tilapia_ldu: $(CHECK_DIR)/ldu_bank.v $(CHECK_DIR)/tilapia_ldu.v $(CHECKS_BUILD)/cells.v \
                        $(CHECKS_ROOT)/scripts/scan_flush.py
	$(call scan_flush,scan_tilapia_ldu,tilapia_ldu,$(CHECK_DIR)/tilapia_ldu.v,$(CHECK_DIR)/ldu_bank.v,$(call check_stitch_log,tilapia_ldu),$(call check_stitch_log,ldu_bank),$(CHECK_DIR))

scan-flush: scan-flush-ldu_bank scan-flush-tilapia_ldu

# ------------------------------------------------------------------------------
# Flush of a short netlist, as stitched and with one SI rewired
# ------------------------------------------------------------------------------
# The first must pass. The second must fail in the simulation itself, on
# chain 0, which is one flop short.
SCAN_CASES    := $(CHECKS_ROOT)/tests/cases/scan_flush
SCAN_CASE_DIR := $(CHECKS_BUILD)/cases/scan_flush

scan-flush-cases: $(CHECKS_BUILD)/cells.v $(CHECKS_ROOT)/scripts/scan_flush.py
	$(call scan_flush,stitched,ldu_bank,$(SCAN_CASES)/ldu_bank.v,,$(SCAN_CASES)/stitch.log,,$(SCAN_CASE_DIR))
	@if $(MAKE) --no-print-directory -f $(CHECKS_TOOLS_ROOT)/tools/checks.mk scan-flush-rewired > /dev/null 2>&1; then \
	  echo "the flush passed a chain with a rewired SI"; exit 1; fi
	@cat $(SCAN_CASE_DIR)/rewired.txt; grep -E '^(chain|SCAN|ERROR)' $(SCAN_CASE_DIR)/rewired_sim.log
	@grep -Eq '^chain 0: .* [1-9][0-9]* wrong$$' $(SCAN_CASE_DIR)/rewired_sim.log \
	  || { echo "the simulation did not fail chain 0 of the rewired netlist"; exit 1; }
	@echo "scan flush passed the stitched chains and failed the rewired one"

scan-flush-rewired: $(CHECKS_BUILD)/cells.v
	$(call scan_flush,rewired,ldu_bank,$(SCAN_CASES)/ldu_bank_rewired.v,,$(SCAN_CASES)/stitch.log,,$(SCAN_CASE_DIR))

.PHONY: scan-flush scan-flush-ldu_bank scan-flush-tilapia_ldu scan-flush-cases scan-flush-rewired

# ------------------------------------------------------------------------------
# All project checks of the layout, and their failing inputs
# ------------------------------------------------------------------------------
# The crossing count of the placed bank and the clock reports of both levels,
# with their hold buffers by class, print their figures with the checks.
signoff-own: scan-flush flat-timing check-outline ir-drop-sum clock-slew slvt-layout crossing-count \
             ldu_bank-clock-report tilapia_ldu-clock-report

signoff-own-cases: scan-flush-cases flat-timing-cases check-outline-cases ir-drop-sum-cases clock-slew-cases \
                   crossing-count-cases

.PHONY: signoff-own signoff-own-cases
