# ==============================================================================
# eqcheck.mk : eqcheck proofs of netlists against the RTL
# ==============================================================================

eq_alone      := $(if $(filter-out $(lastword $(MAKEFILE_LIST)),$(firstword $(MAKEFILE_LIST))),,yes)
eq_saved_goal := $(.DEFAULT_GOAL)

EQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(EQ_ROOT)/tools/synth.mk

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
EQCHECK      ?= eqcheck
EQ_THREADS   ?= 4
EQ_BUDGET_S  ?= 3600

# The candidate: the level's synthesized netlist, or a later one such as the
# netlist written from the placed layout (EQ_NETLIST=..., EQ_NAME=placed).
EQ_NAME      ?= synth
EQ_NETLIST   ?= $(BUILD_DIR)/$(LEVEL)/synth/$(LEVEL).v

# Outputs that the candidate rewires, such as scan_out once the chains are
# stitched. They leave the reference and a copy of the netlist.
EQ_REMOVED_PORTS ?=

# Cells without function that layout adds
EQ_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Proof of one netlist
# ------------------------------------------------------------------------------
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder of the level with its inputs one level below.
# The synthesis stages guide it, and scan enable is held low, as in function.
eq_level_dir = $(realpath $(BUILD_DIR))/$(1)
eq_sources   = $(if $(filter tilapia_ldu,$(1)),$(TOP_SOURCES),$(BANK_SOURCES))
eq_libs      = $(CELL_LIBS) $(if $(filter tilapia_ldu,$(1)),$(TOP_MACRO_LIBS),$(BANK_MACRO_LIBS))
eq_boxes     = $(if $(filter tilapia_ldu,$(1)),--blackbox ldu_bank)
eq_quoted    = $(subst $(eq_space),$(comma)$(eq_space),$(strip $(foreach item,$(1),'$(item)')))
eq_empty    :=
eq_space    := $(eq_empty) $(eq_empty)
comma       := ,

define eq_prove
	@echo "eqcheck of $(3) against the RTL of $(1), in $(call eq_level_dir,$(1))/eqcheck/$(2)"
	@test -d $(call eq_level_dir,$(1))/synth/stages || { echo "no synthesis stages for $(1)"; exit 1; }
	@rm -rf $(call eq_level_dir,$(1))/eqcheck/$(2)
	@mkdir -p $(call eq_level_dir,$(1))/eqcheck/$(2)
	@cd $(EQ_ROOT) && $(GATESYN) ref --top $(1) $(foreach lib,$(call eq_libs,$(1)),--lib $(lib)) \
	    $(call eq_boxes,$(1)) $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) \
	    -o $(call eq_level_dir,$(1))/eqcheck/$(2)/reference.v \
	    --findings $(call eq_level_dir,$(1))/eqcheck/$(2)/reference.findings \
	    $(call eq_sources,$(1)) > $(call eq_level_dir,$(1))/eqcheck/$(2)/reference.log 2>&1
	@$(PYTHON) $(EQ_ROOT)/tools/drop_outputs.py $(3) $(call eq_level_dir,$(1))/eqcheck/$(2)/candidate.v $(EQ_REMOVED_PORTS)
	@cd $(call eq_level_dir,$(1)) && { \
	    echo "input_paths:"; \
	    echo "  - ['eqcheck/$(2)/reference.v', 'eqcheck/$(2)/reference.v.boxes']"; \
	    echo "  - ['eqcheck/$(2)/candidate.v', 'eqcheck/$(2)/reference.v.boxes']"; \
	    echo "verilog_design1_top: '$(1)'"; \
	    echo "verilog_design2_top: '$(1)'"; \
	    echo "liberty_files: [$(call eq_quoted,$(call eq_libs,$(1)))]"; \
	    echo "mode: replace"; \
	    if grep -Eq '^(x|undriven|full_case|parallel_case) ' eqcheck/$(2)/reference.findings; then \
	        echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk']"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "ignored_cells: [$(call eq_quoted,$(EQ_IGNORED_CELLS))]"; \
	    echo "hints: ['synth/stages']"; \
	    echo "threads: $(EQ_THREADS)"; \
	    echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	    echo "report_json: 'eqcheck/$(2)/report.json'"; \
	    echo "log_file: 'eqcheck/$(2)/eqcheck.log'"; \
	} > eqcheck/$(2)/job.yaml
	@grep -E '^(x|undriven|full_case|parallel_case|z) ' $(call eq_level_dir,$(1))/eqcheck/$(2)/reference.findings || true
	@cd $(call eq_level_dir,$(1)) && $(EQCHECK) --config eqcheck/$(2)/job.yaml > eqcheck/$(2)/run.txt 2>&1; \
	    status=$$?; grep -E 'Verdict|not equivalent|differ' eqcheck/$(2)/run.txt | tail -5; \
	    echo "eqcheck $(1) $(2): exit $$status"; exit $$status
endef

eqcheck-ldu_bank: $(BANK_SYNTH_DIR)/ldu_bank.v
	$(call eq_prove,ldu_bank,synth,$<)

eqcheck-tilapia_ldu: $(TOP_SYNTH_DIR)/tilapia_ldu.v
	$(call eq_prove,tilapia_ldu,synth,$<)

eqcheck-level:
	$(call eq_prove,$(LEVEL),$(EQ_NAME),$(EQ_NETLIST))

# The placed bank, scan flops and stitched chains included, for the landing
# checks; the netlist is written by the layout include.
BANK_PLACED_NETLIST ?= $(BUILD_DIR)/ldu_bank/pnr/results/asap7/ldu_bank/base/3_place.v

proof-placed-ldu_bank: EQ_REMOVED_PORTS = scan_out
proof-placed-ldu_bank: ldu_bank-placed-netlist
	$(call eq_prove,ldu_bank,placed,$(BANK_PLACED_NETLIST))

.PHONY: eqcheck-ldu_bank eqcheck-tilapia_ldu eqcheck-level proof-placed-ldu_bank

ifeq ($(eq_alone),yes)
.DEFAULT_GOAL := eqcheck-level
else
.DEFAULT_GOAL := $(eq_saved_goal)
endif
