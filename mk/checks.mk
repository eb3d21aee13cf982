# ==============================================================================
# checks.mk : project checks beside the sign-off command
# ==============================================================================

ifndef CHECKS_MK
CHECKS_MK := 1

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD    ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON   ?= python3
CHECKS_STA      ?= sta
CHECKS_OPENROAD ?= openroad
FLOW_HOME       ?= /opt/orfs/flow
CHECK_PLATFORM  := $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Layout stage
# ------------------------------------------------------------------------------
# The checks read the final layout of both levels. CHECK_STAGE=placed takes the
# placed DEFs instead, without parasitics or clock tree. That serves only while
# the routed views are missing, and flat timing then never passes.
CHECK_STAGE ?= final
CHECK_DIR   := $(CHECKS_BUILD)/$(CHECK_STAGE)

check_pnr        = $(CHECKS_ROOT)/build/$(1)/pnr
check_def_final  = $(CHECKS_ROOT)/build/$(1)/final/6_final.def
check_def_placed = $(call check_pnr,$(1))/results/asap7/$(1)/base/3_place.def
check_def        = $(call check_def_$(CHECK_STAGE),$(1))
check_floorplan  = $(call check_pnr,$(1))/results/asap7/$(1)/base/2_floorplan.def
check_stitch_log = $(call check_pnr,$(1))/logs/asap7/$(1)/base/3_1_place_gp_skip_io.log

# Parasitics of the final layout for each corner. The bank's come with its
# views; the top has one extraction, which serves both corners because the
# kit has one set of extraction rules.
CHECK_SPEF_ldu_bank_slow    ?= $(CHECKS_ROOT)/build/ldu_bank/final/ldu_bank_slow.spef
CHECK_SPEF_ldu_bank_fast    ?= $(CHECKS_ROOT)/build/ldu_bank/final/ldu_bank_fast.spef
CHECK_SPEF_tilapia_ldu_slow ?= $(call check_pnr,tilapia_ldu)/results/asap7/tilapia_ldu/base/6_final.spef
CHECK_SPEF_tilapia_ldu_fast ?= $(CHECK_SPEF_tilapia_ldu_slow)
check_spef = $(if $(filter final,$(CHECK_STAGE)),$(CHECK_SPEF_$(1)_$(2)))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
CHECK_TECH_LEF  := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_BANK_MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_128x64
CHECK_TOP_MACROS  := fakeregfile_128x64
CHECK_MACRO_LEFS  := $(foreach macro,$(CHECK_BANK_MACROS) $(CHECK_TOP_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
CHECK_BANK_LEF  ?= $(CHECKS_ROOT)/build/ldu_bank/views/ldu_bank.lef

# Liberty of one corner (SS or FF), every threshold flavour and the macros
check_libs = $(foreach vt,LVT RVT SLVT,\
               $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
             $(foreach macro,$(CHECK_BANK_MACROS) $(CHECK_TOP_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_LIBS_slow := $(call check_libs,SS)
CHECK_LIBS_fast := $(call check_libs,FF)

# ------------------------------------------------------------------------------
# Netlists of the layout
# ------------------------------------------------------------------------------
# Both levels are read back from their DEFs, so that the checks see the
# connections that the layout holds.
define check_netlist
	@mkdir -p $(@D)
	NETLIST_LEFS="$(1)" NETLIST_DEF=$< NETLIST_OUT=$@.part \
	  $(CHECKS_OPENROAD) -exit -no_init $(CHECKS_ROOT)/scripts/def_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	mv $@.part $@
endef

$(CHECK_DIR)/ldu_bank.v: $(call check_def,ldu_bank) $(CHECKS_ROOT)/scripts/def_netlist.tcl
	$(call check_netlist,$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS))

$(CHECK_DIR)/tilapia_ldu.v: $(call check_def,tilapia_ldu) $(CHECK_BANK_LEF) $(CHECKS_ROOT)/scripts/def_netlist.tcl
	$(call check_netlist,$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) $(CHECK_BANK_LEF))

check-netlists: $(CHECK_DIR)/ldu_bank.v $(CHECK_DIR)/tilapia_ldu.v

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# One timer session for each mode and corner, with the four banks' netlists and
# parasitics under the top's. The verdict reads the four summaries together.
# A failed session leaves no summary.
define flat_session
$(CHECK_DIR)/flat_$(1)_$(2).summary: $(CHECK_DIR)/ldu_bank.v $(CHECK_DIR)/tilapia_ldu.v \
                                     $(CHECKS_ROOT)/constraints/tilapia_ldu.$(1).sdc \
                                     $(CHECKS_ROOT)/scripts/flat_timing.tcl \
                                     $(call check_spef,ldu_bank,$(2)) $(call check_spef,tilapia_ldu,$(2))
	@rm -f $$@
	@echo "flat timing of the $(CHECK_STAGE) layout, $(1) mode, $(2) corner"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(CHECK_DIR)/flat_$(1)_$(2) \
	  FLAT_LIBS="$(CHECK_LIBS_$(2))" FLAT_SDC=$(CHECKS_ROOT)/constraints/tilapia_ldu.$(1).sdc \
	  FLAT_TOP_NETLIST=$(CHECK_DIR)/tilapia_ldu.v FLAT_BANK_NETLIST=$(CHECK_DIR)/ldu_bank.v \
	  FLAT_TOP_SPEF=$(call check_spef,tilapia_ldu,$(2)) FLAT_BANK_SPEF=$(call check_spef,ldu_bank,$(2)) \
	  $(CHECKS_STA) -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl \
	  > $(CHECK_DIR)/flat_$(1)_$(2).log 2>&1 \
	  || { grep -v '^Warning' $(CHECK_DIR)/flat_$(1)_$(2).log | tail -20; rm -f $$@; exit 1; }
endef

$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_SUMMARIES := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECK_DIR)/flat_$(mode)_$(corner).summary))

flat-timing: $(FLAT_SUMMARIES) $(CHECKS_ROOT)/scripts/flat_timing_verdict.py
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/flat_timing_verdict.py --prefix $(CHECK_DIR)/flat \
	  > $(CHECK_DIR)/flat_timing.txt; status=$$?; cat $(CHECK_DIR)/flat_timing.txt; exit $$status

# Short hit path around four banks, as laid out and with one fault each, with
# parasitics written for every net. The first must pass and each other must
# fail on its fault.
FLAT_CASES    := $(CHECKS_ROOT)/tests/cases/flat_timing
FLAT_CASE_DIR := $(CHECKS_BUILD)/cases/flat_timing

# Arguments: case, top netlist, functional SDC, shift SDC, exit status, verdict line
define flat_case
	@mkdir -p $(FLAT_CASE_DIR)
	@$(CHECKS_PYTHON) $(FLAT_CASES)/write_spef.py --netlist $(FLAT_CASES)/ldu_bank.v --module ldu_bank \
	  $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef)) --out $(FLAT_CASE_DIR)/ldu_bank.spef
	@$(CHECKS_PYTHON) $(FLAT_CASES)/write_spef.py --netlist $(FLAT_CASES)/$(2) --netlist $(FLAT_CASES)/ldu_bank.v \
	  --module tilapia_ldu $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef)) \
	  --out $(FLAT_CASE_DIR)/$(1).spef
	@for session in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  sdc=$(FLAT_CASES)/$(4); test $$mode = func && sdc=$(FLAT_CASES)/$(3); \
	  libs="$(CHECK_LIBS_slow)"; test $$corner = fast && libs="$(CHECK_LIBS_fast)"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_CASE_DIR)/$(1)_$${mode}_$${corner} \
	    FLAT_LIBS="$$libs" FLAT_SDC=$$sdc \
	    FLAT_TOP_NETLIST=$(FLAT_CASES)/$(2) FLAT_BANK_NETLIST=$(FLAT_CASES)/ldu_bank.v \
	    FLAT_TOP_SPEF=$(FLAT_CASE_DIR)/$(1).spef FLAT_BANK_SPEF=$(FLAT_CASE_DIR)/ldu_bank.spef \
	    $(CHECKS_STA) -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl \
	    > $(FLAT_CASE_DIR)/$(1)_$${mode}_$${corner}.log 2>&1 & \
	done; wait
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/flat_timing_verdict.py --prefix $(FLAT_CASE_DIR)/$(1) \
	  > $(FLAT_CASE_DIR)/$(1).txt; status=$$?; \
	  grep -E '^(FAIL|FLAT)' $(FLAT_CASE_DIR)/$(1).txt | sed 's/^/$(1): /'; \
	  test $$status -eq $(5) && grep -q "$(6)" $(FLAT_CASE_DIR)/$(1).txt \
	  || { echo "flat timing did not judge the case $(1) as expected"; exit 1; }
endef

flat-timing-cases:
	$(call flat_case,good,tilapia_ldu.v,func.sdc,shift.sdc,0,^FLAT TIMING PASS)
	$(call flat_case,tight,tilapia_ldu.v,func_tight.sdc,shift.sdc,1,func slow: setup slack -)
	$(call flat_case,extra_stage,tilapia_ldu_extra_stage.v,func.sdc,shift.sdc,1,u_bank3 hit path has 7 of 8)
	$(call flat_case,skewed,tilapia_ldu_skewed.v,func.sdc,shift.sdc,1,port register u_arbiter.req_valid)
	$(call flat_case,scan_en_held,tilapia_ldu.v,func.sdc,shift_held.sdc,1,shift slow: scan_en times 0 of 24 endpoints)
	@echo "flat timing passed the good case and failed each fault"

# ------------------------------------------------------------------------------
# Outlines and bank channels
# ------------------------------------------------------------------------------
# Both outlines are rectangles and stay those of the floorplan, and both
# channels between the west and east banks are at most 12 um. The floorplan
# check holds utilization, pin sides, layers and taps.
check-outline: $(call check_def,ldu_bank) $(call check_def,tilapia_ldu) $(CHECK_BANK_LEF) \
               $(call check_floorplan,ldu_bank) $(call check_floorplan,tilapia_ldu)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_outline.py --level ldu_bank \
	  --floorplan $(call check_floorplan,ldu_bank) --layout $(call check_def,ldu_bank)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_outline.py --level tilapia_ldu \
	  --floorplan $(call check_floorplan,tilapia_ldu) --layout $(call check_def,tilapia_ldu) --lef $(CHECK_BANK_LEF)

# A command that must end with 1 and print the line given
define expect_failure
	@out=$$($(1)); status=$$?; echo "$$out"; \
	  test $$status -eq 1 && echo "$$out" | grep -q "$(2)" \
	  || { echo "expected a failure with: $(2)"; exit 1; }
endef

# A notched bank and a top whose south banks stand 14 um apart must fail.
OUTLINE_CASES := $(CHECKS_ROOT)/tests/cases/outline

check-outline-cases:
	$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_outline.py --level ldu_bank \
	  --floorplan $(OUTLINE_CASES)/bank_floorplan.def --layout $(OUTLINE_CASES)/bank_notched.def,^FAIL   outline )
	$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_outline.py --level tilapia_ldu \
	  --floorplan $(OUTLINE_CASES)/top_wide.def --layout $(OUTLINE_CASES)/top_wide.def \
	  --lef $(OUTLINE_CASES)/ldu_bank.lef,^FAIL   south channel)
	@echo "the outline check failed the notched bank and the wide south channel"

# ------------------------------------------------------------------------------
# Static drop of both levels
# ------------------------------------------------------------------------------
# The levels' drops add, so each rail's sum must stay within 3%. The figures
# come from each level's whole sign-off run, and a missing report fails.
CHECK_IR_REPORT_ldu_bank    ?= $(CHECKS_ROOT)/build/signoff/ldu_bank/report.json
CHECK_IR_REPORT_tilapia_ldu ?= $(CHECKS_ROOT)/build/signoff/tilapia_ldu/report.json

ir-drop-sum:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/ir_drop_sum.py \
	  --bank $(CHECK_IR_REPORT_ldu_bank) --top $(CHECK_IR_REPORT_tilapia_ldu)

# The first pair passes; a top at 2.31% on VDD and a missing report fail.
IR_CASES := $(CHECKS_ROOT)/tests/cases/ir_drop

ir-drop-sum-cases:
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/ir_drop_sum.py --bank $(IR_CASES)/ldu_bank.json \
	  --top $(IR_CASES)/tilapia_ldu.json
	$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/ir_drop_sum.py --bank $(IR_CASES)/ldu_bank.json \
	  --top $(IR_CASES)/tilapia_ldu_over.json,^FAIL   VDD)
	$(call expect_failure,$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/ir_drop_sum.py --bank $(IR_CASES)/ldu_bank.json \
	  --top $(IR_CASES)/missing.json,No such file)
	@echo "the drop sum passed the pair within 3% and failed the one over it and the missing report"

# ------------------------------------------------------------------------------
# Clock-network slew
# ------------------------------------------------------------------------------
# The sign-off command's electrical check holds clock pins to the design-wide
# transition limit, not to the constraints' clock-path limit, so each level's
# clock network is measured here at SS, TT and FF against that corner's limit.
# The top's banks are their timing views; their own networks are the bank's.
CHECK_LIBS_typical := $(call check_libs,TT)
CHECK_SPEF_ldu_bank_typical    ?= $(CHECKS_ROOT)/build/ldu_bank/final/ldu_bank_typical.spef
CHECK_SPEF_tilapia_ldu_typical ?= $(CHECK_SPEF_tilapia_ldu_slow)
CHECK_BANK_VIEW = $(CHECKS_ROOT)/build/ldu_bank/views/ldu_bank_$(1).lib

slew_netlists_ldu_bank    = $(CHECK_DIR)/ldu_bank.v
slew_netlists_tilapia_ldu = $(CHECK_DIR)/tilapia_ldu.v
slew_views_ldu_bank       =
slew_views_tilapia_ldu    = $(call CHECK_BANK_VIEW,$(1))

# Arguments: level, corner as sign-off names it, corner of the libraries
define slew_session
$(CHECK_DIR)/clock_slew_$(1)_$(2).summary: $(slew_netlists_$(1)) $(call slew_views_$(1),$(3)) \
                                          $(CHECKS_ROOT)/constraints/$(1).func.sdc \
                                          $(CHECKS_ROOT)/scripts/clock_slew.tcl $(call check_spef,$(1),$(3))
	@rm -f $$@
	@SLEW_LEVEL=$(1) SLEW_CORNER=$(2) SLEW_OUT=$$@ SLEW_SDC=$(CHECKS_ROOT)/constraints/$(1).func.sdc \
	  SLEW_LIBS="$(CHECK_LIBS_$(3)) $(call slew_views_$(1),$(3))" SLEW_NETLISTS="$(slew_netlists_$(1))" \
	  SLEW_SPEF=$(call check_spef,$(1),$(3)) \
	  $(CHECKS_STA) -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/clock_slew.tcl > $$@.log 2>&1 \
	  && test -f $$@ || { grep -v '^Warning' $$@.log | tail -20; rm -f $$@; exit 1; }
endef

SLEW_CORNERS := SS:slow TT:typical FF:fast
$(foreach level,ldu_bank tilapia_ldu,$(foreach corner,$(SLEW_CORNERS),\
  $(eval $(call slew_session,$(level),$(firstword $(subst :, ,$(corner))),$(lastword $(subst :, ,$(corner)))))))

SLEW_SUMMARIES := $(foreach level,ldu_bank tilapia_ldu,$(foreach corner,SS TT FF,$(CHECK_DIR)/clock_slew_$(level)_$(corner).summary))

clock-slew: $(SLEW_SUMMARIES) $(CHECKS_ROOT)/scripts/check_clock_slew.py
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_clock_slew.py $(SLEW_SUMMARIES) > $(CHECK_DIR)/clock_slew.txt; \
	  status=$$?; cat $(CHECK_DIR)/clock_slew.txt; exit $$status

# A strong gate with four flops behind it passes at every corner; a weak one
# with forty leaves its gated clock over the limit and must fail.
SLEW_CASES    := $(CHECKS_ROOT)/tests/cases/clock_slew
SLEW_CASE_DIR := $(CHECKS_BUILD)/cases/clock_slew

# Arguments: case, netlist
define slew_case
	@mkdir -p $(SLEW_CASE_DIR)
	@$(CHECKS_PYTHON) $(FLAT_CASES)/write_spef.py --netlist $(SLEW_CASES)/$(2) --module clock_tree \
	  $(foreach lef,$(CHECK_CELL_LEFS),--lef $(lef)) --out $(SLEW_CASE_DIR)/$(1).spef
	@for session in SS:slow TT:typical FF:fast; do \
	  corner=$${session%:*}; libs=$${session#*:}; \
	  case $$libs in slow) libs="$(CHECK_LIBS_slow)";; fast) libs="$(CHECK_LIBS_fast)";; *) libs="$(CHECK_LIBS_typical)";; esac; \
	  SLEW_LEVEL=clock_tree SLEW_CORNER=$$corner SLEW_OUT=$(SLEW_CASE_DIR)/$(1)_$$corner.summary \
	    SLEW_SDC=$(SLEW_CASES)/case.sdc SLEW_LIBS="$$libs" SLEW_NETLISTS=$(SLEW_CASES)/$(2) \
	    SLEW_SPEF=$(SLEW_CASE_DIR)/$(1).spef \
	    $(CHECKS_STA) -no_splash -threads 1 -exit $(CHECKS_ROOT)/scripts/clock_slew.tcl \
	    > $(SLEW_CASE_DIR)/$(1)_$$corner.log 2>&1 & \
	done; wait
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_clock_slew.py \
	  $(foreach corner,SS TT FF,$(SLEW_CASE_DIR)/$(1)_$(corner).summary) > $(SLEW_CASE_DIR)/$(1).txt; \
	  status=$$?; sed 's/^/$(1): /' $(SLEW_CASE_DIR)/$(1).txt
endef

clock-slew-cases:
	$(call slew_case,four,clock_tree.v)
	@grep -q '^CLOCK SLEW PASS' $(SLEW_CASE_DIR)/four.txt || { echo "the clock-slew check failed the gate with four flops"; exit 1; }
	$(call slew_case,forty,clock_tree_slow.v)
	@grep -q '^FAIL   clock_tree SS: [0-9]* clock-network pins over 88.0 ps' $(SLEW_CASE_DIR)/forty.txt \
	  && grep -q '^CLOCK SLEW FAIL' $(SLEW_CASE_DIR)/forty.txt \
	  || { echo "the clock-slew check passed the gate with forty flops"; exit 1; }
	@echo "the clock-slew check passed the gate with four flops and failed the one with forty"

# ------------------------------------------------------------------------------
# SLVT share of the layout
# ------------------------------------------------------------------------------
# Synthesis is held to the 25% limit by the same script; repair and the clock
# tree add cells after it, so the final layout is counted too.
slvt-layout: $(call check_def,ldu_bank) $(call check_def,tilapia_ldu)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(call check_def,ldu_bank)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(call check_def,tilapia_ldu)

# ------------------------------------------------------------------------------
# Part-select of the tag-row update
# ------------------------------------------------------------------------------
# The mutant flow reads the RTL with Yosys, writes it back as Verilog and runs
# the bench on that text in Verilator. Yosys writes the install's tag-row update
# (new_tags[16*victim +: 16] in ldu_rmw_buffer) as a 64-bit select of the 16-bit
# row at a base of minus 16 times the way. Icarus reads that select as the
# language does and is the reference here.
#
# The target passes, with PART-SELECT MISREAD, while Verilator gets some row
# wrong, so the tool row of ldu_rmw_buffer in signoff/pending stays. It fails
# with PART-SELECT READ once Verilator gets all four rows right, and the keep
# entries and that row must then go. It fails with PART-SELECT ERROR when a
# run prints no count or Icarus gets a row wrong.
PART_SELECT_CASE    := $(CHECKS_ROOT)/tests/cases/part_select
PART_SELECT_NAME    ?= flow
PART_SELECT_DIR      = $(CHECKS_BUILD)/cases/part_select/$(PART_SELECT_NAME)
PART_SELECT_VERILOG ?= $(CHECKS_BUILD)/cases/part_select/tag_row_update.v
CHECKS_YOSYS        ?= yosys
CHECKS_VERILATOR    ?= verilator
CHECKS_IVERILOG     ?= iverilog
CHECKS_VVP          ?= vvp

PART_SELECT_READ  = read_slang --top tag_row_update $<; proc; opt_expr; opt_clean; wreduce; opt_clean
PART_SELECT_WRITE = bwmuxmap; write_verilog -noattr $@.part

$(CHECKS_BUILD)/cases/part_select/tag_row_update.v: $(PART_SELECT_CASE)/tag_row_update.sv
	@mkdir -p $(@D)
	$(CHECKS_YOSYS) -q -l $@.log -p '$(PART_SELECT_READ); $(PART_SELECT_WRITE)'
	mv $@.part $@

check-part-select: $(PART_SELECT_VERILOG) $(PART_SELECT_CASE)/tag_row_update_tb.sv
	@rm -rf $(PART_SELECT_DIR) && mkdir -p $(PART_SELECT_DIR)
	@echo "tag-row update of $(PART_SELECT_VERILOG)"
	@grep -E '\+: 64\]|<<' $(PART_SELECT_VERILOG) | sed 's/^ */  /'
	@$(CHECKS_VERILATOR) --binary --timing -Wno-fatal --top-module tag_row_update_tb \
	  --Mdir $(PART_SELECT_DIR)/obj $^ > $(PART_SELECT_DIR)/verilator_build.log 2>&1 \
	  && $(PART_SELECT_DIR)/obj/Vtag_row_update_tb > $(PART_SELECT_DIR)/verilator.log 2>&1; \
	  $(CHECKS_IVERILOG) -g2012 -o $(PART_SELECT_DIR)/icarus.vvp $^ > $(PART_SELECT_DIR)/icarus_build.log 2>&1 \
	  && $(CHECKS_VVP) -n $(PART_SELECT_DIR)/icarus.vvp > $(PART_SELECT_DIR)/icarus.log 2>&1; \
	  for simulator in verilator icarus; do \
	    grep -s '^victim' $(PART_SELECT_DIR)/$$simulator.log | sed "s/^/  $$simulator: /"; \
	  done; \
	  count='s/^PART-SELECT \([0-4]\) of 4 victims misread$$/\1/p'; \
	  verilator=$$(sed -n "$$count" $(PART_SELECT_DIR)/verilator.log 2>/dev/null); \
	  icarus=$$(sed -n "$$count" $(PART_SELECT_DIR)/icarus.log 2>/dev/null); \
	  if [ -z "$$verilator" ] || [ -z "$$icarus" ]; then \
	    echo "PART-SELECT ERROR: a simulator printed no count, see $(PART_SELECT_DIR)"; exit 1; \
	  elif [ "$$icarus" != 0 ]; then \
	    echo "PART-SELECT ERROR: Icarus gets $$icarus of 4 rows wrong, so the Verilog itself is wrong"; exit 1; \
	  elif [ "$$verilator" != 0 ]; then \
	    echo "PART-SELECT MISREAD: Verilator gets $$verilator of 4 rows wrong, so the tool row of ldu_rmw_buffer stays"; \
	  else \
	    echo "PART-SELECT READ: Verilator gets every row right, so remove the keep entries of ldu_rmw_buffer and its tool row"; \
	    exit 1; \
	  fi

# The same update written with shifts has no negative base, so Verilator reads
# it correctly and the check must fail on it.
check-part-select-cases:
	@out=$$($(MAKE) --no-print-directory -f $(CHECKS_ROOT)/mk/checks.mk check-part-select PART_SELECT_NAME=shift \
	  PART_SELECT_VERILOG=$(PART_SELECT_CASE)/tag_row_shift.v 2>&1); status=$$?; echo "$$out"; \
	  test $$status -ne 0 && echo "$$out" | grep -q '^PART-SELECT READ' \
	  || { echo "expected a failure with: PART-SELECT READ"; exit 1; }
	@echo "the part-select check failed the update written with shifts"

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------
# Each case is a copy of rtl/ with one gate changed by its patch, and the gate
# check must fail on it with each refusal given. The bench runs with the check
# bound in are made by check-clock-gates.
CLOCK_GATE_CASES    := $(CHECKS_ROOT)/tests/cases/clock_gates
CLOCK_GATE_CASE_DIR := $(CHECKS_BUILD)/cases/clock_gates

# Arguments: case, runs, refusals (each a pattern of grep)
define clock_gate_case
	@rm -rf $(CLOCK_GATE_CASE_DIR)/$(1) && mkdir -p $(CLOCK_GATE_CASE_DIR)/$(1)
	@cp -r $(CHECKS_ROOT)/rtl $(CLOCK_GATE_CASE_DIR)/$(1)/rtl
	@patch -s -p1 -d $(CLOCK_GATE_CASE_DIR)/$(1) < $(CLOCK_GATE_CASES)/$(1).patch
	@out=$$($(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tools/sim.mk check-clock-gates \
	  CLOCK_GATE_NAME=$(1) CLOCK_GATE_RTL=$(CLOCK_GATE_CASE_DIR)/$(1)/rtl CLOCK_GATE_TESTS="$(2)" \
	  CLOCK_GATE_DIR=$(CLOCK_GATE_CASE_DIR)/$(1)/runs 2>&1); status=$$?; \
	  echo "$$out" | grep -E '^(  CLOCK GATE REFUSED|CLOCK GATE CHECK)' | sed 's/^ */$(1): /'; \
	  test $$status -ne 0 || { echo "$(1): expected the check to fail"; exit 1; }; \
	  for refusal in $(3); do \
	    echo "$$out" | grep -q "$$refusal" || { echo "$(1): expected a refusal with: $$refusal"; exit 1; }; \
	  done
endef

check-clock-gates-cases:
	$(call clock_gate_case,syndrome_test_pin,workload,\
	  'u_bank3 B5 data: edge without a LOAD or STORE hit at B4' \
	  'u_bank3.u_syndrome.u_gate: edge in the idle window')
	$(call clock_gate_case,rmw_tag_enable,misses,\
	  'u_bank0 RMW tag: edge without an INSTALL tag read or way choice')
	$(call clock_gate_case,r8_enable,workload,\
	  'R8 lane 0: edge without a write on the port in the next cycle' \
	  'u_return_xbar.g_lane\[1\].u_r8_gate: edge in the idle window')
	@echo "the clock gate check failed each changed gate"

# ------------------------------------------------------------------------------
# Store slot flits
# ------------------------------------------------------------------------------
# A proof, on the store buffer and the L2 link as written, that no write of a
# store slot is sent between the slot's take and its release, so that the flit
# count written at the take is never read (formal/store_flits). It prints
# STORE FLITS PROVED, and fails with STORE FLITS NOT PROVED on a counterexample,
# an undecided induction, a time-out or any other end. STORE_FLITS_RTL reads
# another copy of rtl/.
STORE_FLITS_SRC  := $(CHECKS_ROOT)/formal/store_flits
STORE_FLITS_RTL  ?= $(CHECKS_ROOT)/rtl
STORE_FLITS_NAME ?= rtl
STORE_FLITS_DIR   = $(CHECKS_BUILD)/proofs/store_flits/$(STORE_FLITS_NAME)
STORE_FLITS_TIME ?= 1800
STORE_FLITS_DEPTH ?= 3
CHECKS_SBY       ?= sby

proof-store-flits:
	@rm -rf $(STORE_FLITS_DIR) && mkdir -p $(STORE_FLITS_DIR)
	@sed -e 's|@RTL_DIR@|$(STORE_FLITS_RTL)|g' -e 's|@HERE@|$(STORE_FLITS_SRC)|g' -e 's|@DEPTH@|$(STORE_FLITS_DEPTH)|g' \
	  $(STORE_FLITS_SRC)/store_flits.sby > $(STORE_FLITS_DIR)/store_flits.sby
	@cd $(STORE_FLITS_DIR) && timeout $(STORE_FLITS_TIME) $(CHECKS_SBY) -f store_flits.sby \
	  > sby.log 2>&1; status=$$?; \
	  grep -E 'summary|Assert failed|DONE' sby.log | sed 's/^SBY *[0-9:]* *//; s/^/  /'; \
	  if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' sby.log; then \
	    echo "STORE FLITS PROVED: no write of a slot is sent between its take and its release ($(STORE_FLITS_NAME))"; \
	  else \
	    echo "STORE FLITS NOT PROVED ($(STORE_FLITS_NAME), exit $$status), see $(STORE_FLITS_DIR)/sby.log"; exit 1; \
	  fi

# A copy of rtl/ whose store buffer frees a slot one write early: the slot can
# then be taken again while its last write is queued, and the proof must fail
# with a trace from reset (the base case, 14 cycles deep), not only in its
# induction step.
STORE_FLITS_CASE := $(CHECKS_ROOT)/tests/cases/store_flits
proof-store-flits-cases:
	@rm -rf $(CHECKS_BUILD)/cases/store_flits && mkdir -p $(CHECKS_BUILD)/cases/store_flits
	@cp -r $(CHECKS_ROOT)/rtl $(CHECKS_BUILD)/cases/store_flits/rtl
	@patch -s -p1 -d $(CHECKS_BUILD)/cases/store_flits < $(STORE_FLITS_CASE)/early_free.patch
	@out=$$($(MAKE) --no-print-directory -f $(CHECKS_ROOT)/mk/checks.mk proof-store-flits STORE_FLITS_NAME=early_free \
	  STORE_FLITS_RTL=$(CHECKS_BUILD)/cases/store_flits/rtl STORE_FLITS_DEPTH=14 2>&1); status=$$?; echo "$$out"; \
	  test $$status -ne 0 && echo "$$out" | grep -q 'returned FAIL for basecase' \
	  || { echo "expected a counterexample on the early free"; exit 1; }
	@echo "the store flit proof failed the store buffer that frees a slot one write early, from reset"

.PHONY: proof-store-flits proof-store-flits-cases
.PHONY: slvt-layout check-netlists flat-timing flat-timing-cases check-outline check-outline-cases \
        ir-drop-sum ir-drop-sum-cases clock-slew clock-slew-cases check-part-select check-part-select-cases \
        check-clock-gates-cases

endif
