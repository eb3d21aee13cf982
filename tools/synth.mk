# ==============================================================================
# synth.mk : gatesyn synthesis of the bank and the top
# ==============================================================================

ifndef SYNTH_MK
SYNTH_MK := 1

# Run alone (make -f tools/synth.mk LEVEL=ldu_bank), this file gives the
# default goal; included, it leaves the including file's.
synth_alone      := $(if $(filter-out $(lastword $(MAKEFILE_LIST)),$(firstword $(MAKEFILE_LIST))),,yes)
synth_saved_goal := $(.DEFAULT_GOAL)

SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
LEVEL         ?= ldu_bank
GATESYN       ?= gatesyn
PYTHON        ?= python3
SYNTH_THREADS ?= 4
SYNTH_EFFORT  ?= high
BUILD_DIR     ?= $(SYNTH_ROOT)/build
FLOW_HOME     ?= /opt/orfs/flow
ASAP7_DIR     ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# Miss-status entries of the top (8 to 24 are legal). Left empty, the RTL's
# default holds, which the sign-off compares the netlist against.
MISS_ENTRIES  ?=

# Threshold flavours: the first gives the flip-flops, the others the logic
SYNTH_VT      ?= L R SL

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# Slow corner only. The packed files are unpacked below build/ at run time, so
# that every tool can read them. The macros come last, since the first file
# sets the units.
LIB_BUILD_DIR := $(BUILD_DIR)/synthesis/lib

vt_name    = $(if $(filter L,$(1)),LVT,$(if $(filter R,$(1)),RVT,SLVT))
vt_packed  = $(foreach group,AO_$(call vt_name,$(1))_SS_nldm_211120 \
                             INVBUF_$(call vt_name,$(1))_SS_nldm_220122 \
                             OA_$(call vt_name,$(1))_SS_nldm_211120 \
                             SIMPLE_$(call vt_name,$(1))_SS_nldm_211120,\
               $(LIB_BUILD_DIR)/asap7sc7p5t_$(group).lib)
vt_plain   = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(1))_SS_nldm_220123.lib

# RVT stays loaded for the port driver and the RTL's clock gate cell, even when
# no RVT logic is wanted; its logic cells are then barred.
SYNTH_VT_LOADED = $(SYNTH_VT) $(filter-out $(SYNTH_VT),R)

CELL_LIBS = $(foreach vt,$(SYNTH_VT_LOADED),$(call vt_packed,$(vt)) $(call vt_plain,$(vt)))

BANK_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
                  $(ASAP7_LIB_DIR)/fakeram7_256x32.lib \
                  $(ASAP7_LIB_DIR)/fakeram7_128x64.lib
TOP_MACRO_LIBS  = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# The bank's timing view, once its layout has written one
BANK_VIEW       ?= $(BUILD_DIR)/ldu_bank/views/ldu_bank_slow.lib
TOP_BLOCK_LIBS   = $(wildcard $(BANK_VIEW))

$(LIB_BUILD_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	@mv $@.part $@

synth-libs: $(foreach vt,L R SL,$(call vt_packed,$(vt)))

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Packages first, then every module; both levels read all of them, since the
# top shares some of the bank's units. The top keeps the bank as a black box.
RTL_PACKAGES = $(SYNTH_ROOT)/rtl/ldu_pkg.sv \
               $(sort $(wildcard $(SYNTH_ROOT)/rtl/*/*_pkg.sv))
RTL_MODULES  = $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(SYNTH_ROOT)/rtl/*/*.sv))) \
               $(SYNTH_ROOT)/rtl/tilapia_ldu.sv
BANK_SOURCES = $(RTL_PACKAGES) \
               $(filter-out %_pkg.sv,$(sort $(wildcard $(SYNTH_ROOT)/rtl/bank/*.sv))) \
               $(sort $(wildcard $(SYNTH_ROOT)/rtl/common/*.sv)) \
               $(addprefix $(SYNTH_ROOT)/rtl/mem/,ldu_sram_check.sv ldu_sram_data.sv ldu_sram_tag.sv)
TOP_SOURCES  = $(RTL_PACKAGES) $(RTL_MODULES)

# Digest of a level's inputs. The file is rewritten only when their content
# changes, so a netlist is remade for a changed source and never for a touched
# one, and the bank is not remade for a change in the top's own RTL.
define synth_digest
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: synth_always
synth_always:

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
SYNTH_ENV = SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
            SYNTH_FLOP_VT='$(firstword $(SYNTH_VT))' \
            SYNTH_OTHER_VT='$(filter-out $(firstword $(SYNTH_VT)),L R SL)' \
            SYNTH_BARRED_VT='$(filter-out $(SYNTH_VT),L R SL)'

synth_run = echo "synthesis of $(1) into $(2)" && cd $(SYNTH_ROOT) && env $(SYNTH_ENV) \
            SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' \
            SYNTH_LIBERTY='$(4)' SYNTH_SDC='$(5)' SYNTH_PARAMETERS='$(6)' \
            SYNTH_BLACKBOXES='$(7)' \
            $(GATESYN) $(SYNTH_ROOT)/tools/synth.tcl > $(2)/$(1).log 2>&1 \
            || { tail -20 $(2)/$(1).log; exit 1; }

BANK_SYNTH_DIR := $(BUILD_DIR)/ldu_bank/synth
TOP_SYNTH_DIR  := $(BUILD_DIR)/tilapia_ldu/synth

synth-ldu_bank: $(BANK_SYNTH_DIR)/ldu_bank.v
synth-tilapia_ldu: $(TOP_SYNTH_DIR)/tilapia_ldu.v
synth-all: synth-ldu_bank synth-tilapia_ldu
synth-level: synth-$(LEVEL)

$(BANK_SYNTH_DIR)/inputs.sha: synth_always
	$(call synth_digest,$@,$(BANK_SOURCES) $(BANK_MACRO_LIBS) \
	  $(SYNTH_ROOT)/constraints/ldu_bank.func.sdc $(SYNTH_ROOT)/tools/synth.tcl)

$(TOP_SYNTH_DIR)/inputs.sha: synth_always
	$(call synth_digest,$@,$(TOP_SOURCES) $(TOP_MACRO_LIBS) $(TOP_BLOCK_LIBS) \
	  $(SYNTH_ROOT)/constraints/tilapia_ldu.func.sdc $(SYNTH_ROOT)/tools/synth.tcl)

$(BANK_SYNTH_DIR)/ldu_bank.v: $(BANK_SYNTH_DIR)/inputs.sha $(CELL_LIBS)
	@mkdir -p $(@D)
	@$(call synth_run,ldu_bank,$(@D),$(BANK_SOURCES),$(CELL_LIBS) $(BANK_MACRO_LIBS),$(SYNTH_ROOT)/constraints/ldu_bank.func.sdc,,)
	@cat $(@D)/ldu_bank.summary.txt

$(TOP_SYNTH_DIR)/tilapia_ldu.v: $(TOP_SYNTH_DIR)/inputs.sha $(CELL_LIBS)
	@mkdir -p $(@D)
	@$(call synth_run,tilapia_ldu,$(@D),$(TOP_SOURCES),$(CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_BLOCK_LIBS),$(SYNTH_ROOT)/constraints/tilapia_ldu.func.sdc,$(if $(MISS_ENTRIES),MISS_ENTRIES=$(MISS_ENTRIES)),ldu_bank)
	@cat $(@D)/tilapia_ldu.summary.txt

# ------------------------------------------------------------------------------
# Miss-entry sweep of the top
# ------------------------------------------------------------------------------
# One netlist for each legal end and the plan's value, to choose MISS_ENTRIES
# from the top's cell count.
SWEEP_DIR     := $(BUILD_DIR)/synthesis/miss_entries
SWEEP_ENTRIES ?= 8 16 24

synth-sweep: $(foreach n,$(SWEEP_ENTRIES),$(SWEEP_DIR)/$(n)/tilapia_ldu.v)
	@for n in $(SWEEP_ENTRIES); do \
	    printf '%-4s ' $$n; grep -E '^(standard cells|  flip-flops|total area)' $(SWEEP_DIR)/$$n/tilapia_ldu.summary.txt | tr -s ' ' | tr '\n' ' '; echo; \
	done

$(SWEEP_DIR)/%/tilapia_ldu.v: $(TOP_SOURCES) $(CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_BLOCK_LIBS) \
                              $(SYNTH_ROOT)/constraints/tilapia_ldu.func.sdc \
                              $(SYNTH_ROOT)/tools/synth.tcl
	@mkdir -p $(@D)
	@$(call synth_run,tilapia_ldu,$(@D),$(TOP_SOURCES),$(CELL_LIBS) $(TOP_MACRO_LIBS) $(TOP_BLOCK_LIBS),$(SYNTH_ROOT)/constraints/tilapia_ldu.func.sdc,MISS_ENTRIES=$*,ldu_bank)

# ------------------------------------------------------------------------------
# Threshold share
# ------------------------------------------------------------------------------
slvt-ldu_bank: $(BANK_SYNTH_DIR)/ldu_bank.v
	$(PYTHON) $(SYNTH_ROOT)/scripts/slvt_share.py $<

slvt-tilapia_ldu: $(TOP_SYNTH_DIR)/tilapia_ldu.v
	$(PYTHON) $(SYNTH_ROOT)/scripts/slvt_share.py $<

.PHONY: synth-libs synth-ldu_bank synth-tilapia_ldu synth-all synth-level \
        synth-sweep slvt-ldu_bank slvt-tilapia_ldu

ifeq ($(synth_alone),yes)
.DEFAULT_GOAL := synth-level
else
.DEFAULT_GOAL := $(synth_saved_goal)
endif

endif
