# =============================================================================
# pnr.mk : placement and routing of both levels with laypnr
# =============================================================================

PNR_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_BUILD   := $(PNR_PROJECT)/build
ROUTER      := /usr/local/bin/laypnr
VIEWER      := openroad
PNR_CORES   := 4
PNR_PYTHON  := python3

# Flow invocation
# Every stage is started through its do- target, so the flow's own time stamps
# decide nothing; the digests below do. DONT_USE_CELLS goes on the command
# line because the platform overwrites it, and DFFHQx4 has no scan twin.
pnr_work    = $(PNR_BUILD)/$(1)/pnr
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base
pnr_logs    = $(call pnr_work,$(1))/logs/asap7/$(1)/base
pnr_reports = $(call pnr_work,$(1))/reports/asap7/$(1)/base
pnr_stamps  = $(call pnr_work,$(1))/stamps
pnr_make    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PNR_PROJECT)/flow/$(1)/config.mk \
                PROJECT_DIR=$(PNR_PROJECT) \
                WORK_HOME=$(call pnr_work,$(1)) \
                OPENROAD_EXE=$(2) \
                NUM_CORES=$(PNR_CORES) \
                DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*' \
                $(PNR_ARGS_$(1))
pnr_flow    = $(call pnr_make,$(1),$(ROUTER))

# Stage digests
# A stamp holds the digest of its stage's inputs and of the stamp before it,
# and is rewritten only when that digest changes, so a stage is redone
# exactly when the content of something it reads has changed.
define pnr_stamp
	@mkdir -p $(dir $(1))
	@{ cat $(3) /dev/null; sha256sum $(2); } > $(1).new
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: pnr_always
pnr_always:

# -----------------------------------------------------------------------------
# Inputs of each level
# -----------------------------------------------------------------------------
SCRIPTS_PNR := $(PNR_PROJECT)/flow/scripts

BANK_NETLIST ?= $(PNR_BUILD)/ldu_bank/synth/ldu_bank.v
BANK_SDC     ?= $(PNR_BUILD)/ldu_bank/synth/ldu_bank.sdc
TOP_NETLIST  ?= $(PNR_BUILD)/tilapia_ldu/synth/tilapia_ldu.v
TOP_SDC      ?= $(PNR_BUILD)/tilapia_ldu/synth/tilapia_ldu.sdc

PNR_ARGS_ldu_bank    = SYNTH_NETLIST_FILES=$(BANK_NETLIST) SDC_FILE=$(BANK_SDC)
PNR_ARGS_tilapia_ldu = SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
                       BANK_VIEWS=$(PNR_BUILD)/ldu_bank/views

FLOORPLAN_ldu_bank    = $(PNR_PROJECT)/flow/ldu_bank/config.mk \
                        $(addprefix $(SCRIPTS_PNR)/,bank_outline.tcl scan_cells.tcl scan_swap.tcl \
                        bank_macros.tcl taps.tcl bank_pdn.tcl)
PLACE_ldu_bank        = $(addprefix $(SCRIPTS_PNR)/,bank_pins.tcl scan_stitch.tcl)
FLOORPLAN_tilapia_ldu = $(PNR_PROJECT)/flow/tilapia_ldu/config.mk \
                        $(addprefix $(SCRIPTS_PNR)/,top_outline.tcl scan_cells.tcl scan_swap.tcl \
                        top_macros.tcl taps.tcl top_pdn.tcl top_bumps.tcl) \
                        $(PNR_BUILD)/ldu_bank/views/ldu_bank.lef
PLACE_tilapia_ldu     = $(addprefix $(SCRIPTS_PNR)/,top_pins.tcl scan_stitch.tcl top_channel.tcl) \
                        $(addprefix $(PNR_BUILD)/ldu_bank/views/,ldu_bank_slow.lib ldu_bank_fast.lib)
# The database of the first stage holds the bank's abstract and the fill
# macro's closed copy.
FILL_LEF              := $(PNR_BUILD)/tilapia_ldu/lef/fakeregfile_128x64.lef
SYNTH_ldu_bank        =
SYNTH_tilapia_ldu     = $(PNR_BUILD)/ldu_bank/views/ldu_bank.lef $(FILL_LEF)
GDS_ldu_bank          =
GDS_tilapia_ldu       = $(PNR_BUILD)/ldu_bank/final/6_final.gds
CTS_ldu_bank          = $(addprefix $(SCRIPTS_PNR)/,layer_rc.tcl sram_clock_pre.tcl sram_clock_post.tcl scan_order.tcl scan_chains.tcl)
CTS_tilapia_ldu       = $(addprefix $(SCRIPTS_PNR)/,layer_rc.tcl sram_clock_pre.tcl sram_clock_post.tcl scan_order.tcl scan_chains.tcl)
ROUTE_ldu_bank        =
ROUTE_tilapia_ldu     =

# The bank's clock-net rounds load TT as well, whose clock-path limit (60 ps)
# its clock pins reach first; the top's pass there with SS and FF alone.
PNR_CLOCK_ROUND_CORNERS_ldu_bank = CORNERS='slow typical fast'

# Each round of the net repair is a session of its own, which writes its
# database only if the round is kept; the next round starts from the last one
# kept, and a round that reports done ends the loop.
define pnr_net_rounds
	last=$(3); \
	for round in 1 2 3 4 5 6 7 8 9; do \
	  $(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/net_repair_round.tcl RUN_LOG_NAME_STEM=6_0_$(2)_$$$$round \
	    NET_REPAIR_KIND=$(2) NET_REPAIR_ROUND=$$$$round NET_REPAIR_IN=$$$$last NET_REPAIR_OUT=6_0_$(2)_$$$$round \
	    NET_REPAIR_SKIP=6_0_$(2)_skip.txt $(if $(filter clock,$(2)),$(PNR_CLOCK_ROUND_CORNERS_$(1))) || exit 1; \
	  status=$$$$(cat $(call pnr_results,$(1))/6_0_$(2)_$$$$round.status) || exit 1; \
	  echo "Net repair ($(2)), round $$$$round: $$$$status"; \
	  case "$$$$status" in kept*) last=6_0_$(2)_$$$$round ;; undone*) ;; done*) break ;; *) exit 1 ;; esac; \
	done; \
	cp $(call pnr_results,$(1))/$$$$last.odb $(call pnr_results,$(1))/6_0_$(2).odb; \
	cp $(call pnr_results,$(1))/$$$$last.sdc $(call pnr_results,$(1))/6_0_$(2).sdc
endef

# -----------------------------------------------------------------------------
# Stages of one level
# -----------------------------------------------------------------------------
define pnr_level
# The netlist's own rule (synthesis) runs first where it is known; the files
# each stage reads are its prerequisites, so a missing one stops the stage.
$(call pnr_stamps,$(1))/synth: $(2) $(SYNTH_$(1)) pnr_always
	$$(call pnr_stamp,$$@,$(2) $(3) $(SYNTH_$(1)))

$(call pnr_stamps,$(1))/floorplan: $(call pnr_stamps,$(1))/synth $(FLOORPLAN_$(1)) pnr_always
	$$(call pnr_stamp,$$@,$(FLOORPLAN_$(1)),$$<)

$(call pnr_stamps,$(1))/place: $(call pnr_stamps,$(1))/floorplan $(PLACE_$(1)) pnr_always
	$$(call pnr_stamp,$$@,$(PLACE_$(1)),$$<)

$(call pnr_stamps,$(1))/cts: $(call pnr_stamps,$(1))/place $(CTS_$(1)) pnr_always
	$$(call pnr_stamp,$$@,$(CTS_$(1)),$$<)

$(call pnr_stamps,$(1))/route: $(call pnr_stamps,$(1))/cts $(ROUTE_$(1)) pnr_always
	$$(call pnr_stamp,$$@,$(ROUTE_$(1)) /dev/null,$$<)

# Netlist and constraints, taken as they are
$(call pnr_results,$(1))/1_synth.odb: $(call pnr_stamps,$(1))/synth
	mkdir -p $(call pnr_results,$(1))
	cp $(2) $(call pnr_results,$(1))/1_2_yosys.v
	cp $(3) $(call pnr_results,$(1))/1_2_yosys.sdc
	$(call pnr_flow,$(1)) do-1_synth

$(call pnr_results,$(1))/2_floorplan.odb: $(call pnr_results,$(1))/1_synth.odb $(call pnr_stamps,$(1))/floorplan
	$(call pnr_flow,$(1)) do-floorplan

$(call pnr_results,$(1))/3_3_place_gp.odb: $(call pnr_results,$(1))/2_floorplan.odb $(call pnr_stamps,$(1))/place
	$(call pnr_flow,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement ends with the flow's own timing repair on the legal placement,
# whose result stands as 3_place for the clock tree.
$(call pnr_results,$(1))/3_place.odb: $(call pnr_results,$(1))/3_3_place_gp.odb
	$(call pnr_flow,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing
	cp $(call pnr_results,$(1))/3_6_place_repair_timing.odb $$@

# Clock tree, with the SRAM branch and timing repair in the hooks
$(call pnr_results,$(1))/4_cts.odb: $(call pnr_results,$(1))/3_place.odb $(call pnr_stamps,$(1))/cts
	$(call pnr_flow,$(1)) do-cts

# Global route, judged apart before the long detailed route
$(call pnr_results,$(1))/5_1_grt.odb: $(call pnr_results,$(1))/4_cts.odb $(call pnr_stamps,$(1))/route
	$(call pnr_flow,$(1)) do-5_1_grt

$(call pnr_results,$(1))/5_route.odb: $(call pnr_results,$(1))/5_1_grt.odb
	$(call pnr_flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database: the ECO on the routed level, reports and the merged GDS
$(call pnr_results,$(1))/6_final.odb: $(call pnr_results,$(1))/5_route.odb $(SCRIPTS_PNR)/eco_routed.tcl \
                                      $(SCRIPTS_PNR)/scan_end.tcl $(SCRIPTS_PNR)/scan_chains.tcl \
                                      $(SCRIPTS_PNR)/scan_end_buffer.tcl \
                                      $(SCRIPTS_PNR)/eco_edits.tcl $(SCRIPTS_PNR)/net_repair_round.tcl \
                                      $(SCRIPTS_PNR)/eco_finish.tcl
	$(call pnr_flow,$(1)) do-6_1_fill do-6_1_fill.sdc
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/eco_edits.tcl RUN_LOG_NAME_STEM=6_0_eco_edits
	$(call pnr_net_rounds,$(1),clock,6_0_eco_edits)
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/eco_routed.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_CLOCKS=6_0_clock
	$(call pnr_net_rounds,$(1),data,6_0_eco_timed)
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish \
	  ECO_LAST=6_0_data
	$(call pnr_flow,$(1)) do-6_final.sdc do-6_report elapsed

$(call pnr_results,$(1))/6_final.gds: $(call pnr_results,$(1))/6_final.odb $(GDS_$(1))
	$(call pnr_flow,$(1)) do-gds

# Files that sign-off reads, at fixed paths
$(PNR_BUILD)/$(1)/final/6_final.gds: $(call pnr_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(addprefix $(call pnr_results,$(1))/6_final.,def v sdc gds) $$(@D)/

# SRAM clock lead on the routed level, both corners
$(call pnr_reports,$(1))/6_sram_clock_lead.rpt: $(call pnr_results,$(1))/6_final.odb $(SCRIPTS_PNR)/sram_clock_report.tcl
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/sram_clock_report.tcl RUN_LOG_NAME_STEM=6_sram_clock_lead
	cat $$@

# Clock insertion, skew and hold buffers by class on the routed level
$(call pnr_reports,$(1))/6_clock_report.txt: $(call pnr_results,$(1))/6_final.odb $(SCRIPTS_PNR)/clock_report.tcl
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report \
	  CLOCK_REPORT=$$@.part
	mv $$@.part $$@
	cat $$@

# DEFs for sign-off, the checks and the pictures
$(call pnr_results,$(1))/%.def: $(call pnr_results,$(1))/%.odb
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/write_def.tcl RUN_LOG_NAME_STEM=$$*_def \
	  DEF_FROM=$$< DEF_TO=$$@

# Netlists for the equivalence proof
$(call pnr_results,$(1))/%.v: $(call pnr_results,$(1))/%.odb $(SCRIPTS_PNR)/write_netlist.tcl
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/write_netlist.tcl RUN_LOG_NAME_STEM=$$*_netlist \
	  NETLIST_FROM=$$< NETLIST_TO=$$@

$(call pnr_reports,$(1))/%.png: $(call pnr_results,$(1))/%.def
	QT_QPA_PLATFORM=offscreen $(call pnr_make,$(1),$(VIEWER)) run RUN_SCRIPT=$(SCRIPTS_PNR)/picture.tcl \
	  RUN_LOG_NAME_STEM=$$*_picture PICTURE_DEF=$$< PICTURE_PNG=$$@

# Placed timing and its worst paths
$(call pnr_reports,$(1))/%_timing.txt: $(call pnr_results,$(1))/%.odb
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/place_timing.tcl RUN_LOG_NAME_STEM=$$*_timing \
	  TIMING_SOURCE=$$* TIMING_REPORT=$$@ CORNERS=slow

$(call pnr_reports,$(1))/%_congestion.rpt: $(call pnr_results,$(1))/%.odb
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/place_congestion.tcl RUN_LOG_NAME_STEM=$$*_congestion \
	  CONGESTION_SOURCE=$$* CONGESTION_REPORT=$$@ CORNERS=slow

# DEF of the placed level for the early sign-off run, at a fixed path
$(PNR_BUILD)/$(1)/early/$(1).def: $(call pnr_results,$(1))/3_place.def
	mkdir -p $$(@D)
	cp $$< $$@

# Floorplan and scan targets held on the placed level
$(call pnr_reports,$(1))/check_floorplan.txt: $(call pnr_results,$(1))/2_floorplan.def $(call pnr_results,$(1))/3_place.def \
                                              $(PNR_PROJECT)/scripts/check_floorplan.py
	$(PNR_PYTHON) $(PNR_PROJECT)/scripts/check_floorplan.py --level $(1) \
	  --config $(PNR_PROJECT)/flow/$(1)/config.mk \
	  --floorplan $(call pnr_results,$(1))/2_floorplan.def --placed $(call pnr_results,$(1))/3_place.def \
	  $$(addprefix --lef ,$$(shell $(call pnr_flow,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	    | sed 's/^[A-Z_]*: //')) > $$@.part || { cat $$@.part; exit 1; }
	mv $$@.part $$@
	cat $$@

# Abstract and timing views, one corner a session, from the routed level
$(PNR_BUILD)/$(1)/views/$(1)_slow.lib $(PNR_BUILD)/$(1)/views/$(1)_fast.lib: $(PNR_BUILD)/$(1)/views/$(1).lef

$(PNR_BUILD)/$(1)/views/$(1).lef: $(call pnr_results,$(1))/6_final.odb $(SCRIPTS_PNR)/bank_views.tcl
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/bank_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEW_SOURCE=6_final VIEW_LEF=0 VIEW_EXTRACT=1 CORNERS=fast VIEWS_DIR=$(PNR_BUILD)/$(1)/views
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/bank_views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEW_SOURCE=6_final VIEW_LEF=0 VIEW_EXTRACT=1 CORNERS=typical VIEWS_DIR=$(PNR_BUILD)/$(1)/views
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(SCRIPTS_PNR)/bank_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEW_SOURCE=6_final VIEW_LEF=1 VIEW_EXTRACT=1 CORNERS=slow VIEWS_DIR=$(PNR_BUILD)/$(1)/views
	mkdir -p $(PNR_BUILD)/$(1)/final
	cp $(PNR_BUILD)/$(1)/views/* $(PNR_BUILD)/$(1)/final/

.PHONY: $(1)-floorplan $(1)-gplace $(1)-place $(1)-def $(1)-picture $(1)-early-def $(1)-views $(1)-timing $(1)-check \
        $(1)-placed-netlist $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-clock-lead $(1)-clock-report
$(1)-placed-netlist: $(call pnr_results,$(1))/3_place.v
$(1)-cts:        $(call pnr_results,$(1))/4_cts.odb
$(1)-grt:        $(call pnr_results,$(1))/5_1_grt.odb
$(1)-route:      $(call pnr_results,$(1))/5_route.odb
$(1)-eco:        $(call pnr_results,$(1))/6_final.odb
$(1)-final:      $(PNR_BUILD)/$(1)/final/6_final.gds
$(1)-clock-lead: $(call pnr_reports,$(1))/6_sram_clock_lead.rpt
$(1)-clock-report: $(call pnr_reports,$(1))/6_clock_report.txt
$(1)-floorplan: $(call pnr_results,$(1))/2_floorplan.odb
$(1)-gplace:    $(call pnr_results,$(1))/3_3_place_gp.odb
$(1)-place:     $(call pnr_results,$(1))/3_place.odb
$(1)-def:       $(call pnr_results,$(1))/2_floorplan.def $(call pnr_results,$(1))/3_place.def
$(1)-early-def: $(PNR_BUILD)/$(1)/early/$(1).def
$(1)-picture:   $(call pnr_reports,$(1))/3_place.png
$(1)-views:     $(PNR_BUILD)/$(1)/views/$(1).lef
$(1)-check:     $(call pnr_reports,$(1))/check_floorplan.txt
$(1)-timing:    $(call pnr_reports,$(1))/3_place_timing.txt $(call pnr_reports,$(1))/3_place_congestion.rpt
endef

$(eval $(call pnr_level,ldu_bank,$(BANK_NETLIST),$(BANK_SDC)))
$(eval $(call pnr_level,tilapia_ldu,$(TOP_NETLIST),$(TOP_SDC)))

# -----------------------------------------------------------------------------
# Fill macro abstract of the top
# -----------------------------------------------------------------------------
# A run-time copy of the kit's LEF whose M4 obstruction covers the pin edge.
$(FILL_LEF): $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	mkdir -p $(@D)
	sed 's/^\( *RECT\) 0\.1 0 8\.260 33\.600 ;/\1 0 0 8.360 33.600 ;/' $< > $@
	grep -q 'RECT 0 0 8.360 33.600' $@

# -----------------------------------------------------------------------------
# Bump sources of the top for sign-off
# -----------------------------------------------------------------------------
# The committed list follows the top's outline; this target refreshes it
# from the last power grid.
.PHONY: tilapia_ldu-power-sources
tilapia_ldu-power-sources: $(call pnr_results,tilapia_ldu)/2_floorplan.odb
	cp $(call pnr_results,tilapia_ldu)/power_sources.toml $(PNR_PROJECT)/flow/tilapia_ldu/power_sources.toml

# -----------------------------------------------------------------------------
# The floorplan check on a layout that breaks its targets
# -----------------------------------------------------------------------------
# It must fail: a pass here means the check no longer sees those faults.
BAD_FLOORPLAN := $(PNR_PROJECT)/tests/cases/bad_floorplan
PLATFORM_LEFS := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: check-floorplan-bad
check-floorplan-bad:
	@$(PNR_PYTHON) $(PNR_PROJECT)/scripts/check_floorplan.py --level ldu_bank \
	    --config $(BAD_FLOORPLAN)/config.mk \
	    --floorplan $(BAD_FLOORPLAN)/bank.def --placed $(BAD_FLOORPLAN)/bank.def \
	    --lef $(PLATFORM_LEFS)/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(PLATFORM_LEFS)/fakeram_256x128.lef \
	    --lef $(PLATFORM_LEFS)/fakeram7_256x32.lef > $(PNR_BUILD)/check_floorplan_bad.txt; \
	  status=$$?; cat $(PNR_BUILD)/check_floorplan_bad.txt; \
	  for item in "routing layers" "utilization" "macro halos" "row taps" "macro orientation" \
	              "pin sides" "scan flops" "scan chains"; do \
	    grep -q "^FAIL   $$item" $(PNR_BUILD)/check_floorplan_bad.txt \
	      || { echo "check_floorplan.py missed the bad layout's $$item"; exit 1; }; \
	  done; \
	  grep -q "way 0 check-bit macro not R0 in its channel" $(PNR_BUILD)/check_floorplan_bad.txt \
	    || { echo "check_floorplan.py missed the check-bit macro turned and out of its channel"; exit 1; }; \
	  test $$status -eq 1 || { echo "check_floorplan.py ended with $$status"; exit 1; }; \
	  echo "check_floorplan.py failed the bad layout on every planted fault"

# -----------------------------------------------------------------------------
# Sign-off of both levels
# -----------------------------------------------------------------------------
# Each level is built to GDS from its netlist first; the bank's run comes
# before the top's, whose levels check reads it. layout-signoff runs both and
# fails at the end if either failed.
PNR_SIGNOFF  := signoff
PNR_SO_JOBS  := 8
SIGNOFF_BANK := $(PNR_BUILD)/ldu_bank/final/6_final.gds $(PNR_BUILD)/ldu_bank/views/ldu_bank.lef
SIGNOFF_TOP  := $(PNR_BUILD)/tilapia_ldu/final/6_final.gds

.PHONY: ldu_bank-signoff tilapia_ldu-signoff layout-signoff
ldu_bank-signoff: $(SIGNOFF_BANK)
	cd $(PNR_PROJECT) && $(PNR_SIGNOFF) run signoff/ldu_bank.toml -j $(PNR_SO_JOBS) --out build/signoff/ldu_bank

tilapia_ldu-signoff: $(SIGNOFF_BANK) $(SIGNOFF_TOP)
	cd $(PNR_PROJECT) && $(PNR_SIGNOFF) run signoff/tilapia_ldu.toml -j $(PNR_SO_JOBS) --out build/signoff/tilapia_ldu

layout-signoff: $(SIGNOFF_BANK) $(SIGNOFF_TOP)
	cd $(PNR_PROJECT) && status=0; \
	  $(PNR_SIGNOFF) run signoff/ldu_bank.toml -j $(PNR_SO_JOBS) --out build/signoff/ldu_bank || status=1; \
	  $(PNR_SIGNOFF) run signoff/tilapia_ldu.toml -j $(PNR_SO_JOBS) --out build/signoff/tilapia_ldu || status=1; \
	  exit $$status
