# ==============================================================================
# docs.mk : pin tables and floorplan note from the final layouts
# ==============================================================================

ifndef DOCS_MK
DOCS_MK := 1

DOCS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(DOCS_ROOT)/mk/checks.mk

DOCS_PYTHON         ?= python3
DOCS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DOCS_LEVELS         := ldu_bank tilapia_ldu

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# Every table names the layout that it was read from, given by DOCS_RUN_LEVEL.
DOCS_DEF_ldu_bank    ?= $(DOCS_ROOT)/build/ldu_bank/final/6_final.def
DOCS_DEF_tilapia_ldu ?= $(DOCS_ROOT)/build/tilapia_ldu/final/6_final.def
DOCS_FLAT_SUMMARY    ?= $(CHECK_DIR)/flat_func_slow.summary
DOCS_RUN_ldu_bank    ?= the layout in build
DOCS_RUN_tilapia_ldu ?= the layout in build
DOCS_LEFS            := $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS)

# ------------------------------------------------------------------------------
# Design-rule limits
# ------------------------------------------------------------------------------
# The figures from which the specification derives the constraints' transition,
# fanout and capacitance limits, from the kit's Liberty and a routed SPEF of
# the top (DESIGN_RULES_SPEF).
DESIGN_RULES_SPEF ?= $(CHECK_SPEF_tilapia_ldu_slow)

.PHONY: design-rules
design-rules: $(DESIGN_RULES_SPEF)
	$(DOCS_PYTHON) $(DOCS_ROOT)/scripts/design_rules.py --spef $(DESIGN_RULES_SPEF)

# ------------------------------------------------------------------------------
# Pin tables
# ------------------------------------------------------------------------------
.PHONY: pins floorplan-note

pins: $(foreach level,$(DOCS_LEVELS),$(DOCS_DEF_$(level)))
	@mkdir -p $(DOCS_ROOT)/doc/pins
	$(foreach level,$(DOCS_LEVELS),\
	  $(DOCS_PYTHON) $(DOCS_ROOT)/scripts/pin_table.py --def $(DOCS_DEF_$(level)) \
	    --csv $(DOCS_ROOT)/doc/pins/$(level)_pins.csv --rst $(DOCS_ROOT)/doc/pins/$(level)_buses.rst \
	    --source "$(DOCS_RUN_$(level))" &&) true

# ------------------------------------------------------------------------------
# Floorplan note
# ------------------------------------------------------------------------------
# The cycle 7 slack comes from the flat timing session of the func mode at the
# slow corner, which the checks rebuild from the layouts in build. Where the
# DEFs are taken from elsewhere, DOCS_FLAT_SUMMARY must be that of the same
# layouts.
floorplan-note: $(DOCS_DEF_ldu_bank) $(DOCS_DEF_tilapia_ldu) $(DOCS_FLAT_SUMMARY)
	$(DOCS_PYTHON) $(DOCS_ROOT)/scripts/stage_places.py \
	  --top-def $(DOCS_DEF_tilapia_ldu) --bank-def $(DOCS_DEF_ldu_bank) $(addprefix --lef ,$(DOCS_LEFS)) \
	  --flat-summary $(DOCS_FLAT_SUMMARY) --out-dir $(DOCS_ROOT)/doc \
	  --bank-source "$(DOCS_RUN_ldu_bank)" --top-source "$(DOCS_RUN_tilapia_ldu)"
	$(DOCS_KLAYOUT_PYTHON) $(DOCS_ROOT)/scripts/floorplan_picture.py \
	  --top-def $(DOCS_DEF_tilapia_ldu) --bank-def $(DOCS_DEF_ldu_bank) $(addprefix --lef ,$(DOCS_LEFS)) \
	  --out $(DOCS_ROOT)/doc/images/floorplan_stages.png

# ------------------------------------------------------------------------------
# Integration figures
# ------------------------------------------------------------------------------
# The drop sum prints its figures and fails when a rail is over 3%, which is a
# figure here too, so its status is not kept. The generator fails on output
# that gives no rail, as when a report is missing.
INTEGRATION_OUT    ?= $(DOCS_ROOT)/doc/integration_figures.rst
INTEGRATION_IR_SUM ?= $(CHECK_DIR)/ir_drop_sum.txt
INTEGRATION_SOURCE ?= the layouts in build
INTEGRATION_ARGS    = --flat-prefix $(CHECK_DIR)/flat --bank-report $(CHECK_IR_REPORT_ldu_bank) \
                      --top-report $(CHECK_IR_REPORT_tilapia_ldu) --ir-sum $(INTEGRATION_IR_SUM)

.PHONY: integration-figures integration-figures-bad

integration-figures:
	@mkdir -p $(dir $(INTEGRATION_IR_SUM))
	-$(DOCS_PYTHON) $(DOCS_ROOT)/scripts/ir_drop_sum.py --bank $(CHECK_IR_REPORT_ldu_bank) \
	  --top $(CHECK_IR_REPORT_tilapia_ldu) > $(INTEGRATION_IR_SUM)
	$(DOCS_PYTHON) $(DOCS_ROOT)/scripts/integration_figures.py $(INTEGRATION_ARGS) \
	  --source "$(INTEGRATION_SOURCE)" --out $(INTEGRATION_OUT)

# A func summary cut off in the middle of a line, among the other flat timing
# files of build, must fail alone and leave no output.
INTEGRATION_BAD_CASE := $(DOCS_ROOT)/tests/cases/bad_integration
INTEGRATION_BAD_DIR  ?= $(CHECKS_BUILD)/cases/bad_integration

integration-figures-bad:
	@rm -rf $(INTEGRATION_BAD_DIR) && mkdir -p $(INTEGRATION_BAD_DIR)
	@for file in $(CHECK_DIR)/flat_*.summary $(CHECK_DIR)/flat_*.paths $(CHECK_DIR)/flat_*.hit; do \
	  ln -s $$file $(INTEGRATION_BAD_DIR)/; done
	@ln -sf $(INTEGRATION_BAD_CASE)/flat_func_slow.summary $(INTEGRATION_BAD_DIR)/flat_func_slow.summary
	@$(DOCS_PYTHON) $(DOCS_ROOT)/scripts/ir_drop_sum.py --bank $(CHECK_IR_REPORT_ldu_bank) \
	  --top $(CHECK_IR_REPORT_tilapia_ldu) > $(INTEGRATION_BAD_DIR)/ir_drop_sum.txt || true
	@out=$$($(DOCS_PYTHON) $(DOCS_ROOT)/scripts/integration_figures.py $(INTEGRATION_ARGS) \
	  --flat-prefix $(INTEGRATION_BAD_DIR)/flat --ir-sum $(INTEGRATION_BAD_DIR)/ir_drop_sum.txt \
	  --out $(INTEGRATION_BAD_DIR)/integration_figures.rst); \
	  status=$$?; echo "$$out"; \
	  test $$status -eq 1 && test ! -e $(INTEGRATION_BAD_DIR)/integration_figures.rst \
	  && test "$$(echo "$$out" | grep -c '^FAIL')" -eq 1 \
	  && echo "$$out" | grep -q '^FAIL .*flat_func_slow.summary: no .*(truncated?)' \
	  || { echo "expected one failure, on the truncated summary, and no output"; exit 1; }
	@echo "the integration figures failed on the truncated summary"

# ------------------------------------------------------------------------------
# Congestion map of the bank
# ------------------------------------------------------------------------------
# The global route's crowded gcell edges over the bank with its macros, and an
# enlarged window at the hot spot over the way 2 macros. CONGESTION_RUN names
# the layout in the picture's comment; CONGESTION_PNG is the picture.
CONGESTION_RESULTS ?= $(DOCS_ROOT)/build/ldu_bank/pnr/results/asap7/ldu_bank/base
CONGESTION_REPORT  ?= $(DOCS_ROOT)/build/ldu_bank/pnr/reports/asap7/ldu_bank/base/congestion.rpt
CONGESTION_WINDOW  ?= 95,0,160,135
CONGESTION_RUN     ?= the layout in build
CONGESTION_PNG     ?= $(DOCS_ROOT)/build/ldu_bank_congestion.png

.PHONY: congestion-map congestion-map-bad
congestion-map: $(CONGESTION_RESULTS)/5_1_grt.def
	$(DOCS_PYTHON) $(DOCS_ROOT)/scripts/congestion_map.py --report $(CONGESTION_REPORT) \
	  --def $< $(addprefix --lef ,$(CHECK_MACRO_LEFS)) --zoom $(CONGESTION_WINDOW) \
	  --png $(CONGESTION_PNG) --title "$(CONGESTION_RUN)"

# A report with a line that the reader does not know must stop the map.
congestion-map-bad:
	@mkdir -p $(DOCS_ROOT)/build
	@printf 'violation type: Horizontal congestion\n\tsrcs: net:a net:b\n\tcomment: full capacity:3 usage:5\n\tbbox = ( 1.0, 1.0 ) - ( 2.0, 2.0 ) on Layer -\n' \
	  > $(DOCS_ROOT)/build/congestion_bad.rpt
	@if $(DOCS_PYTHON) $(DOCS_ROOT)/scripts/congestion_map.py --report $(DOCS_ROOT)/build/congestion_bad.rpt \
	    --def $(CONGESTION_RESULTS)/5_1_grt.def; then \
	  echo "congestion_map.py read a box written in a form it does not know"; exit 1; \
	else echo "congestion_map.py stops on the bad report, as it must"; fi

endif
