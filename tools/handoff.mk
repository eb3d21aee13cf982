# =============================================================================
# handoff.mk : hand-off views of both levels and their agreement
# =============================================================================

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_OUT     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_ROUTER  := /usr/local/bin/laypnr
HANDOFF_CORES   := 4
HANDOFF_PYTHON  ?= python3
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/flow/scripts
HANDOFF_COMMIT  := $(shell git -C $(HANDOFF_ROOT) describe --always --dirty --abbrev=12 2>/dev/null)
FLOW_HOME       ?= /opt/orfs/flow

HANDOFF_LEVELS  := ldu_bank tilapia_ldu
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES   := func shift

# -----------------------------------------------------------------------------
# Signed-off databases
# -----------------------------------------------------------------------------
# By default the views come from the routed levels in build/, whose rules
# stand in pnr.mk. HANDOFF_SOURCE names a copy laid out as
# SOURCE/LEVEL/{results,final} and SOURCE/ldu_bank/views instead, which is
# read as it is and never rebuilt.
HANDOFF_SOURCE ?=
ifeq ($(strip $(HANDOFF_SOURCE)),)
handoff_results    = $(HANDOFF_ROOT)/build/$(1)/pnr/results/asap7/$(1)/base
handoff_final      = $(HANDOFF_ROOT)/build/$(1)/final
HANDOFF_BANK_VIEWS = $(HANDOFF_ROOT)/build/ldu_bank/views
else
handoff_results    = $(HANDOFF_SOURCE)/$(1)/results
handoff_final      = $(HANDOFF_SOURCE)/$(1)/final
HANDOFF_BANK_VIEWS = $(HANDOFF_SOURCE)/ldu_bank/views
endif

handoff_dir  = $(HANDOFF_OUT)/$(1)
handoff_work = $(HANDOFF_OUT)/work/$(1)

# Sessions
# Every session reads the signed-off database where it lies and writes only
# below HANDOFF_OUT. The top reads the bank's timing views of each corner,
# and its typical corner, which layout never needed, is named here. The
# flow's own variables in it are escaped for the rules' eval and recipe, so
# that the flow expands them.
HANDOFF_ARGS_ldu_bank    =
HANDOFF_ARGS_tilapia_ldu = BANK_VIEWS=$(HANDOFF_BANK_VIEWS) \
                           TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(PLATFORM_LIB)/fakeregfile_128x64.lib $(HANDOFF_BANK_VIEWS)/ldu_bank_typical.lib'
handoff_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk \
                 PROJECT_DIR=$(HANDOFF_ROOT) \
                 WORK_HOME=$(call handoff_work,$(1)) \
                 RESULTS_DIR=$(call handoff_results,$(1)) \
                 OPENROAD_EXE=$(HANDOFF_ROUTER) \
                 NUM_CORES=$(HANDOFF_CORES) \
                 $(HANDOFF_ARGS_$(1))

# -----------------------------------------------------------------------------
# Abstract, timing views, parasitics and the netlist with physical cells
# -----------------------------------------------------------------------------
# The bank's come from the flow's view stage, which the top was laid out
# against. The top's are written by the same script, one corner a session
# and from its SDC without driving cells, into its own work folder, and
# their Liberty is corrected for the arcs that the model writer drops.
HANDOFF_VIEWS_ldu_bank    := $(HANDOFF_BANK_VIEWS)
HANDOFF_VIEWS_tilapia_ldu := $(call handoff_work,tilapia_ldu)/views

define handoff_top_views
$(HANDOFF_VIEWS_tilapia_ldu)/tilapia_ldu.lef: $(call handoff_results,tilapia_ldu)/6_final.odb \
                                              $(HANDOFF_SCRIPTS)/top_views.tcl $(HANDOFF_SCRIPTS)/bank_views.tcl \
                                              $(HANDOFF_BANK_VIEWS)/ldu_bank.lef
	$(foreach corner,fast typical slow,
	$(call handoff_flow,tilapia_ldu) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/top_views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  VIEW_SOURCE=6_final VIEW_LEF=$(if $(filter slow,$(corner)),1,0) VIEW_EXTRACT=1 CORNERS=$(corner) VIEWS_DIR=$$(@D))
endef

$(eval $(handoff_top_views))

define handoff_views
$(call handoff_dir,$(1))/$(1).lef: $(HANDOFF_VIEWS_$(1))/$(1).lef
	mkdir -p $$(@D)
	cp $(HANDOFF_VIEWS_$(1))/$(1).v $$(@D)/$(1)_physical.v
	$$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_VIEWS_$(1))/$(1)_$$(corner).lib $(HANDOFF_VIEWS_$(1))/$(1)_$$(corner).spef $$(@D)/ &&) true
	cp $$< $$@
endef

# -----------------------------------------------------------------------------
# GDS and the netlist without physical-only cells, as signed off
# -----------------------------------------------------------------------------
define handoff_layout
$(call handoff_dir,$(1))/$(1).gds: $(call handoff_final,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(call handoff_final,$(1))/6_final.v $$(@D)/$(1).v
	cp $$< $$@
endef

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------
# Each mode's SDC is read on the final layout and written back with its
# budgets, reference pins and derates in numbers, so that it sources nothing.
define handoff_sdc
$(call handoff_dir,$(1))/$(1).$(2).sdc: $(call handoff_results,$(1))/6_final.odb \
                                        $(HANDOFF_ROOT)/constraints/$(1).$(2).sdc $(HANDOFF_SCRIPTS)/handoff_sdc.tcl \
                                        $(if $(filter tilapia_ldu,$(1)),$(HANDOFF_BANK_VIEWS)/ldu_bank.lef)
	mkdir -p $$(@D)
	$(call handoff_flow,$(1)) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(2) \
	  MODE_SDC=$(HANDOFF_ROOT)/constraints/$(1).$(2).sdc HANDOFF_SDC=$$@.part
	mv $$@.part $$@
endef

# -----------------------------------------------------------------------------
# Port arcs of the routed level
# -----------------------------------------------------------------------------
# One session a corner, against which the timing views are checked.
define handoff_arcs
$(call handoff_work,$(1))/arcs_$(2).txt: $(call handoff_results,$(1))/6_final.odb $(HANDOFF_SCRIPTS)/view_arcs.tcl \
                                         $(if $(filter tilapia_ldu,$(1)),$(HANDOFF_BANK_VIEWS)/ldu_bank.lef)
	mkdir -p $$(@D)
	$(call handoff_flow,$(1)) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/view_arcs.tcl RUN_LOG_NAME_STEM=arcs_$(2) \
	  CORNERS=$(2) ARCS_REPORT=$$@.part
	mv $$@.part $$@
endef

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
# One row a file: its level, view, corner or mode, the target that made it
# and the commit of the checkout that wrote it.
handoff_row = printf '%s,%s,%s,%s,%s,%s\n' $(1) $(2) $(3) $(4) $(5) $(HANDOFF_COMMIT)

define handoff_manifest
$(call handoff_dir,$(1))/MANIFEST.csv: $(foreach file,$(HANDOFF_FILES_$(1)),$(call handoff_dir,$(1))/$(file))
	@test -n "$(HANDOFF_COMMIT)" || { echo "no commit of the checkout for the manifest"; exit 1; }
	@for file in $$^; do test -s $$$$file || { echo "$$$$file is missing or empty"; exit 1; }; done
	@{ echo "file,level,view,corner_or_mode,target,commit"; \
	   $(call handoff_row,$(1).gds,$(1),gds,-,handoff-$(1)-layout); \
	   $(call handoff_row,$(1).lef,$(1),lef,-,$(HANDOFF_LEF_TARGET_$(1))); \
	   $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(1)_$(corner).lib,$(1),liberty,$(corner),$(HANDOFF_LEF_TARGET_$(1)));) \
	   $(call handoff_row,$(1).v,$(1),netlist,-,handoff-$(1)-layout); \
	   $(call handoff_row,$(1)_physical.v,$(1),netlist_physical,-,$(HANDOFF_LEF_TARGET_$(1))); \
	   $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(1)_$(corner).spef,$(1),spef,$(corner),$(HANDOFF_LEF_TARGET_$(1)));) \
	   $(foreach mode,$(HANDOFF_MODES),$(call handoff_row,$(1).$(mode).sdc,$(1),sdc,$(mode),handoff-$(1)-sdc);) \
	 } > $$@.part
	@test $$$$(($$$$(wc -l < $$@.part) - 1)) -eq $(words $(HANDOFF_FILES_$(1))) \
	  || { echo "the manifest of $(1) does not list every file"; exit 1; }
	@mv $$@.part $$@
	@echo "$(1): $(words $(HANDOFF_FILES_$(1))) files in $(call handoff_dir,$(1)), commit $(HANDOFF_COMMIT)"
endef

# -----------------------------------------------------------------------------
# Targets of each level
# -----------------------------------------------------------------------------
HANDOFF_LEF_TARGET_ldu_bank    := ldu_bank-views
HANDOFF_LEF_TARGET_tilapia_ldu := handoff-tilapia_ldu-views

handoff_files = $(1).gds $(1).v $(1).lef $(1)_physical.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_FILES_$(level) := $(call handoff_files,$(level))))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_layout,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_arcs,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

define handoff_targets
$(call handoff_dir,$(1))/$(1).v: $(call handoff_dir,$(1))/$(1).gds
$(foreach file,$(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef),\
  $(call handoff_dir,$(1))/$(file)): $(call handoff_dir,$(1))/$(1).lef

.PHONY: handoff-$(1) handoff-$(1)-views handoff-$(1)-layout handoff-$(1)-sdc handoff-$(1)-arcs
handoff-$(1)-views:  $(call handoff_dir,$(1))/$(1).lef
handoff-$(1)-layout: $(call handoff_dir,$(1))/$(1).gds
handoff-$(1)-sdc:    $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/$(1).$(mode).sdc)
handoff-$(1)-arcs:   $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_work,$(1))/arcs_$(corner).txt)
handoff-$(1):        $(call handoff_dir,$(1))/MANIFEST.csv
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_targets,$(level))))

# -----------------------------------------------------------------------------
# Agreement of the views
# -----------------------------------------------------------------------------
# Pins, directions and buses of LEF, Liberty and both netlists of a level,
# the SDCs' ports, and each corner's Liberty arcs against the routed level.
define check_views_level
	@mkdir -p $(HANDOFF_OUT)/reports
	@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_views.py --level $(1) \
	  --lef $(call handoff_dir,$(1))/$(1).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(call handoff_dir,$(1))/$(1)_$(corner).lib) \
	  --netlist final=$(call handoff_dir,$(1))/$(1).v --netlist physical=$(call handoff_dir,$(1))/$(1)_physical.v \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(call handoff_dir,$(1))/$(1).$(mode).sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),--arcs $(call handoff_work,$(1))/arcs_$(corner).txt) \
	  > $(HANDOFF_OUT)/reports/check_views_$(1).txt; \
	  status=$$?; cat $(HANDOFF_OUT)/reports/check_views_$(1).txt; exit $$status
endef

.PHONY: check-views check-views-bad
check-views: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level) handoff-$(level)-arcs) \
             $(HANDOFF_ROOT)/scripts/check_views.py
	$(call check_views_level,ldu_bank)
	$(call check_views_level,tilapia_ldu)

# A bank whose LEF lacks a pin, whose Liberty has a bus one bit short, whose
# measured setup lies 10 ps from its Liberty's and whose SDC sources a file.
# The check must end with 1 and name each fault.
BAD_VIEWS := $(HANDOFF_ROOT)/tests/cases/bad_views

check-views-bad:
	@mkdir -p $(HANDOFF_OUT)/reports
	@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_views.py --level ldu_bank --lef $(BAD_VIEWS)/ldu_bank.lef \
	    --lib slow=$(BAD_VIEWS)/ldu_bank_slow.lib --netlist final=$(BAD_VIEWS)/ldu_bank.v \
	    --sdc $(BAD_VIEWS)/ldu_bank.func.sdc --arcs $(BAD_VIEWS)/arcs_slow.txt \
	    > $(HANDOFF_OUT)/reports/check_views_bad.txt; \
	  status=$$?; cat $(HANDOFF_OUT)/reports/check_views_bad.txt; \
	  for item in "pins lef" "bus widths" "sdc ldu_bank.func.sdc" "arcs slow"; do \
	    grep -q "^FAIL   $$item " $(HANDOFF_OUT)/reports/check_views_bad.txt \
	      || { echo "check_views.py missed the bad views' $$item"; exit 1; }; \
	  done; \
	  test $$status -eq 1 || { echo "check_views.py ended with $$status"; exit 1; }; \
	  echo "check_views.py failed the bad views on every planted fault"
