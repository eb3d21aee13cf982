# ==============================================================================
# crossing.mk : signal crossings against routing tracks of the bank
# ==============================================================================

ifndef CROSSING_MK
CROSSING_MK := 1

CROSSING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CROSSING_ROOT)/mk/checks.mk

CROSSING_RUN = $(CHECKS_PYTHON) $(CROSSING_ROOT)/scripts/crossing_count.py --tech-lef $(CHECK_TECH_LEF) \
               $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS))

# ------------------------------------------------------------------------------
# Crossings of the placed bank
# ------------------------------------------------------------------------------
# Every macro edge is a cut, and CROSSING_CUTS adds more. The DEF is only a
# prerequisite, so that the count never starts a layout run of its own.
CROSSING_DEF  ?= $(call check_def_placed,ldu_bank)
CROSSING_CUTS ?= 115.0
CROSSING_CSV  ?= $(CROSSING_ROOT)/build/crossing_count.csv

crossing-count: $(CROSSING_DEF) $(CROSSING_ROOT)/scripts/crossing_count.py
	@mkdir -p $(dir $(CROSSING_CSV))
	$(CROSSING_RUN) --def $(CROSSING_DEF) $(addprefix --cut ,$(CROSSING_CUTS)) --csv $(CROSSING_CSV)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# 65 nets crossing beside a macro that fills the die's height above a band
# with 44 free tracks, and M6 blocked, must fail the verdict. Each other case edits that layout into one that the count cannot
# read, or names no layout, and must stop the count.
CROSSING_CASES    := $(CROSSING_ROOT)/tests/cases/crossing_count
CROSSING_CASE_DIR := $(CHECKS_BUILD)/cases/crossing_count
CROSSING_BAND     := $(CROSSING_CASES)/band_over.def

# Arguments: case, command that writes its DEF, exit status, message
define crossing_case
	@$(2) > $(CROSSING_CASE_DIR)/$(1).def
	@out=$$($(CROSSING_RUN) --def $(CROSSING_CASE_DIR)/$(1).def 2>&1); status=$$?; \
	  echo "$$out" | grep '^crossing-count' | sed 's/^/$(1): /'; \
	  test $$status -eq $(3) && echo "$$out" | grep -q '$(4)' \
	  || { echo "$(1): expected exit $(3) with: $(4)"; exit 1; }
endef

crossing-count-cases:
	@rm -rf $(CROSSING_CASE_DIR) && mkdir -p $(CROSSING_CASE_DIR)
	$(call crossing_case,band_over,cat $(CROSSING_BAND),1,^crossing-count: FAIL.* cut 12.000 full: 65 nets on 44 tracks)
	$(call crossing_case,no_tracks,sed '/^TRACKS/d' $(CROSSING_BAND),2,no TRACKS for M2 Y)
	$(call crossing_case,no_macro,sed 's/u_macro fakeram7_128x64/u_macro BUFx2_ASAP7_75t_R/' $(CROSSING_BAND),2,no macro)
	$(call crossing_case,unknown_master,sed 's/fakeram7_128x64/fakeram7_128x65/' $(CROSSING_BAND),2,unknown master fakeram7_128x65)
	$(call crossing_case,unknown_pin,sed 's/wd_in\[7\]/wd_out[7]/' $(CROSSING_BAND),2,u_tag_0.u_macro/wd_out\[7\])
	$(call crossing_case,supply_rectangle,sed -e 's/^ *+ ROUTED M2 18 .*/      + RECT M2 ( 0 -9 ) ( 30000 9 )/' \
	  -e 's/^ *NEW M2 18 .*/      + RECT M2 ( 0 531 ) ( 12000 549 ) ;/' $(CROSSING_BAND),2,supply RECT of VSS)
	$(call crossing_case,truncated,head -n 200 $(CROSSING_BAND),2,no complete NETS section)
	@out=$$($(CROSSING_RUN) --def $(CROSSING_CASE_DIR)/missing.def 2>&1); status=$$?; echo "missing: $$out"; \
	  test $$status -eq 2 && echo "$$out" | grep -q 'cannot read .*missing.def' \
	  || { echo "missing: expected exit 2 with: cannot read"; exit 1; }
	@echo "the crossing count failed the crowded cut and stopped on each unreadable layout, as it must"

.PHONY: crossing-count crossing-count-cases

endif
