# ==============================================================================
# sim.mk : poppy four-state reset check of the top
# ==============================================================================

sim_alone      := $(if $(filter-out $(lastword $(MAKEFILE_LIST)),$(firstword $(MAKEFILE_LIST))),,yes)
sim_saved_goal := $(.DEFAULT_GOAL)

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(SIM_ROOT)/tools/synth.mk

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
POPPY        ?= poppy
SIM_SEED     ?= 1
SIM_DIR      := $(BUILD_DIR)/synthesis/sim

# Plusargs of the harness, such as +reset_cycles=N (2 by default, the
# specification's minimum)
XCHECK_ARGS  ?=

SIM_MACROS   = $(SIM_ROOT)/macros/fakeram_256x128.sv \
               $(SIM_ROOT)/macros/fakeram7_256x32.sv \
               $(SIM_ROOT)/macros/fakeram7_128x64.sv \
               $(SIM_ROOT)/macros/fakeregfile_128x64.sv
SIM_HARNESS  = $(SIM_ROOT)/tests/reset_xcheck_tb.sv

# The kit's own model of its RVT sequential cells gives the clock gate, which
# has no function that the Liberty model can state.
KIT_SEQ_MODEL = $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# A run passes on exit 0 with its pass line printed.
define sim_xcheck
	@echo "four-state reset check $(1) $(XCHECK_ARGS)"
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(2) > $(SIM_DIR)/$(1).f
	@cd $(SIM_ROOT) && $(POPPY) sim -f $(SIM_DIR)/$(1).f --top reset_xcheck_tb --seed $(SIM_SEED) \
	    -nospecify $(XCHECK_ARGS) > $(SIM_DIR)/$(1).log 2>&1; \
	    status=$$?; grep -iE 'XCHECK|error' $(SIM_DIR)/$(1).log | head -12; \
	    test $$status -eq 0 && grep -q '^XCHECK PASS' $(SIM_DIR)/$(1).log
endef

# RTL, with the macros' own models
sim-reset-xcheck: $(TOP_SOURCES) $(SIM_MACROS) $(SIM_HARNESS)
	$(call sim_xcheck,xcheck_rtl,$(TOP_SOURCES) $(SIM_MACROS) $(KIT_SEQ_MODEL) $(SIM_HARNESS))

# Synthesized netlists of both levels, with cell models written from Liberty.
# The RVT sequential cells come from the kit's model alone.
SIM_CELL_LIBS = $(filter-out %SEQ_RVT_SS_nldm_220123.lib,$(CELL_LIBS))

$(SIM_DIR)/cells.v: $(SIM_CELL_LIBS)
	mkdir -p $(@D)
	$(GATESYN) models $(foreach lib,$^,--lib $(lib)) -o $@ > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }

sim-reset-xcheck-netlist: $(TOP_SYNTH_DIR)/tilapia_ldu.v $(BANK_SYNTH_DIR)/ldu_bank.v $(SIM_DIR)/cells.v \
                          $(SIM_MACROS) $(SIM_HARNESS)
	$(call sim_xcheck,xcheck_netlist,$(TOP_SYNTH_DIR)/tilapia_ldu.v $(BANK_SYNTH_DIR)/ldu_bank.v \
	    $(SIM_DIR)/cells.v $(KIT_SEQ_MODEL) $(SIM_MACROS) $(SIM_HARNESS))

# ------------------------------------------------------------------------------
# Reset run of the bench from random start states
# ------------------------------------------------------------------------------
# The top starts with every register and memory bit drawn at random (two
# states), and the bench's reset run then resets it in mid-traffic at the
# minimum length. Each seed is a new start state.
RANDOM_START_SEEDS ?= 1 2 3 4
BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('$(SIM_ROOT)/designs/tilapia_ldu.json')); print(' '.join(d['bench']['files']))")

sim-reset-random: $(TOP_SOURCES) $(SIM_MACROS)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MACROS) $(KIT_SEQ_MODEL) $(TOP_SOURCES) $(addprefix $(SIM_ROOT)/,$(BENCH_FILES)) > $(SIM_DIR)/reset_random.f
	@for seed in $(RANDOM_START_SEEDS); do \
	    cd $(SIM_ROOT) && $(POPPY) sim -nospecify -f $(SIM_DIR)/reset_random.f --top tilapia_ldu_tb \
	      --seed $$seed --two-state=random:$$seed --two-state-module tilapia_ldu \
	      +test=reset +period_ns=1.06667 > $(SIM_DIR)/reset_random_$$seed.log 2>&1; \
	    status=$$?; last=$$(tail -1 $(SIM_DIR)/reset_random_$$seed.log); \
	    echo "reset run from random start $$seed: $$last (exit $$status)"; \
	    test $$status -eq 0 && test "$$last" = "BENCH PASS" || exit 1; \
	done

# ------------------------------------------------------------------------------
# Clock gate enables during the bench
# ------------------------------------------------------------------------------
# The bench's runs with the gate checks bound into the design. The summary
# passes when every run passes and every gated group loads at least once.
# CLOCK_GATE_RTL takes a changed copy of rtl/, CLOCK_GATE_TESTS some of the runs.
CLOCK_GATE_NAME    ?= rtl
CLOCK_GATE_RTL     ?= $(SIM_ROOT)/rtl
CLOCK_GATE_TESTS   ?=
CLOCK_GATE_THREADS ?= 4
CLOCK_GATE_DIR     ?= $(BUILD_DIR)/checks/clock_gates/$(CLOCK_GATE_NAME)
CLOCK_GATE_CHECK    = $(SIM_ROOT)/tests/clock_gate_check.sv
CLOCK_GATE_SUMMARY  = $(SIM_ROOT)/tests/clock_gate_summary.py
CLOCK_GATE_SOURCES  = $(patsubst $(SIM_ROOT)/rtl/%,$(CLOCK_GATE_RTL)/%,$(TOP_SOURCES))
CLOCK_GATE_RUNS     = import json, sys; \
                      runs = json.load(open('$(SIM_ROOT)/designs/tilapia_ldu.json'))['bench']['plusargs']; \
                      print('\n'.join(r for r in runs if len(sys.argv) == 1 or r.split()[0][6:] in sys.argv[1:]))

check-clock-gates: $(CLOCK_GATE_SOURCES) $(SIM_MACROS) $(CLOCK_GATE_CHECK) $(CLOCK_GATE_SUMMARY)
	@rm -rf $(CLOCK_GATE_DIR) && mkdir -p $(CLOCK_GATE_DIR)
	@printf '%s\n' $(SIM_MACROS) $(KIT_SEQ_MODEL) $(CLOCK_GATE_SOURCES) \
	    $(addprefix $(SIM_ROOT)/,$(BENCH_FILES)) $(CLOCK_GATE_CHECK) > $(CLOCK_GATE_DIR)/sources.f
	@$(PYTHON) -c "$(CLOCK_GATE_RUNS)" $(CLOCK_GATE_TESTS) > $(CLOCK_GATE_DIR)/runs.txt
	@echo "clock gate check of $(CLOCK_GATE_RTL), $$(wc -l < $(CLOCK_GATE_DIR)/runs.txt) runs"
	@cd $(SIM_ROOT) && while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+test=//; s/ +seed=/_seed/'); \
	    $(POPPY) sim -nospecify -f $(CLOCK_GATE_DIR)/sources.f --top tilapia_ldu_tb --seed $(SIM_SEED) \
	      --threads $(CLOCK_GATE_THREADS) $$args > $(CLOCK_GATE_DIR)/$$name.log 2>&1; \
	    echo $$? > $(CLOCK_GATE_DIR)/$$name.exit; \
	done < $(CLOCK_GATE_DIR)/runs.txt
	@$(PYTHON) $(CLOCK_GATE_SUMMARY) $(CLOCK_GATE_DIR) > $(CLOCK_GATE_DIR)/summary.txt; \
	    status=$$?; cat $(CLOCK_GATE_DIR)/summary.txt; exit $$status

.PHONY: sim-reset-xcheck sim-reset-xcheck-netlist sim-reset-random check-clock-gates

ifeq ($(sim_alone),yes)
.DEFAULT_GOAL := sim-reset-xcheck
else
.DEFAULT_GOAL := $(sim_saved_goal)
endif
