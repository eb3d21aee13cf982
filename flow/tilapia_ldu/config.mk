# =============================================================================
# config.mk : tilapia_ldu top, placement and routing settings
# =============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_BUILD ?= $(PROJECT_DIR)/build/tilapia_ldu
BANK_VIEWS  ?= $(PROJECT_DIR)/build/ldu_bank/views
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

export FLOW_SCRIPTS    = $(PROJECT_DIR)/flow/scripts
export DESIGN_NAME     = tilapia_ldu
export DESIGN_NICKNAME = tilapia_ldu
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(LEVEL_BUILD)/synth/tilapia_ldu.v
export SDC_FILE            ?= $(LEVEL_BUILD)/synth/tilapia_ldu.sdc
export ASAP7_USE_VT        ?= LVT RVT SLVT
export CORNER              = WC

# -----------------------------------------------------------------------------
# Libraries, macros and the bank
# -----------------------------------------------------------------------------
# The fill macro's own M4 obstruction leaves a strip beside its pins, into
# which the router ran wire ends next to the macro's supply bars; the flow
# reads a copy closed over the pins, as the kit's other SRAMs are.
export FILL_LEF        = $(LEVEL_BUILD)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(FILL_LEF) $(BANK_VIEWS)/ldu_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeregfile_128x64.lib $(BANK_VIEWS)/ldu_bank_slow.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_LIB)/fakeregfile_128x64.lib $(BANK_VIEWS)/ldu_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_LIB)/fakeregfile_128x64.lib $(BANK_VIEWS)/ldu_bank_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(PROJECT_DIR)/build/ldu_bank/final/6_final.gds

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export TOP_CHANNEL         = 12
export TOP_SPINE           = 80
export TOP_FILL_EAST       = 20
export TOP_BUMP_PITCH      = 50
export TOP_BUMP_SIZE       = 16
export TOP_MESH_STRAPS     = 9
export TOP_M7_PITCH        = 5.4
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACE_HALO    = 2 2
export TAP_DISTANCE        = 25
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/top_bumps.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export SCAN_CHAIN_BITS                   = 16 17 18 19
export SCAN_BAND                         = 5.4
export PLACE_DENSITY                     = 0.60
# The timing-driven placer repairs at overflows of 0.3 and 0.18. Under the
# constraints' 160 ps transition limit the first pass buffered against wires
# that the spread cells still stretched, which left 4,700 more cells ahead of
# the repair after placement, so only the second is kept.
export GPL_KEEP_OVERFLOW                 = 0.18
export IO_PLACER_H                       = M4 M6
export IO_PLACER_V                       = M5 M7
export PLACE_PINS_ARGS                   = -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL              = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL             = $(FLOW_SCRIPTS)/top_channel.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/top_channel.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree builder balances each bank's clock pin by the insertion delay of
# the bank's timing view. The fill macros get an early branch as in the bank.
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/layer_rc.tcl
# The register tree and the delay ahead of it are SLVT, whose delay grows
# least towards the slow corner. With RVT there and SLVT on the SRAM branch,
# the lead grew from 85 ps at FF to 235 ps at SS, and the SRAM read data
# missed hold at SS.
CLOCK_BUFFERS                 = $(foreach size,4 6f 8 12f 16f,BUFx$(size)_ASAP7_75t_SL)
# No wire of either tree runs over 50 um between two of its cells. The store
# slots' gated branches spread over 100 to 125 um from one buffer, whose
# wire alone took their leaf buffers' inputs to 100 to 133 ps at TT, over the
# 60 ps clock-path limit (specification, section 11.6); the fill macros'
# branch then kept 71 ps on its trunk to the east end.
export CTS_ARGS               = -max_skew 25 -distance_between_buffers 50 -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/sram_clock_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/sram_clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC             := $(SDC_FILE)
# The SRAM branch and the trims ahead of single macros are RVT, whose delay
# grows more towards the slow corner, so the lead set at FF grows little at
# SS.
SRAM_BUFFERS                  = $(foreach size,4 6f 8 12f 16f,BUFx$(size)_ASAP7_75t_R)
export SRAM_CLOCK_ROOT_CELL   = BUFx12f_ASAP7_75t_R
export SRAM_CTS_ARGS          = -max_skew 10 -max_slew 40 -distance_between_buffers 50 -buf_list {$(SRAM_BUFFERS)}
export SRAM_CLOCK_LEAD        = 60
export SRAM_CLOCK_LEAD_MARGIN = 5
export SRAM_CLOCK_LEAD_SPAN   = 40
export SRAM_CLOCK_DELAY_CELL  = BUFx4_ASAP7_75t_SL
export SRAM_CLOCK_DELAY_MAX   = 16
export SRAM_CLOCK_TRIM_CELL   = BUFx6f_ASAP7_75t_R
export SRAM_CLOCK_TRIM_STEP   = 14
export SRAM_CLOCK_TRIM_MAX    = 3
export SRAM_CAPTURE_EARLY     = 3
# Hold is left 10 ps short on estimated wires, which the repair there pads
# far past, and is closed with 5 ps in hand on the extracted layout by the
# routed repair.
export HOLD_SLACK_MARGIN      = -10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The constraints' transition and fanout limits (specification, section 11.6)
# bind the repair after placement, the clock tree and the routed repair.
# Repair on estimated wires takes them as they stand. The 20% kept in hand
# before held extracted slews, up to 80% over their estimates on long nets,
# under the tables' 320 ps end, which the 160 ps limit now does by itself; the
# routed repair holds the limit on the extracted layout.
export SLEW_MARGIN           = 0
export CAP_MARGIN            = 20
# Signals start on M2: the router's M1 jumpers across input pins crossed the
# cells' V0 and broke V0.M1.AUX.3 twice.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
# Flat timing counts the input budgets from the mean arrival over the banks'
# registers too, which at SS lies 8 ps after the top's own, so setup is
# repaired with 15 ps in hand (flat setup at SS was -9.2 ps on input paths
# into the scoreboard and the issue registers with 5).
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN  = 5
# The flat analysis counts the port budgets from the mean arrival over the
# banks' registers too, which at FF lies 27 ps ahead of the top's own: the
# inputs' hold is repaired with 25 ps more in hand (flat hold at FF was
# -7.7 ps on 161 input paths with none).
export ECO_INPUT_HOLD_EXTRA = 25

# Nets with a load within 10% of their transition limit at SS or FF are
# repaired round by round (net_repair_round.tcl), clock nets ahead of the
# timing repair and other nets after it: a buffer driver becomes the strongest
# of its kind, a clock net whose driver is that already is split in two, and a
# data net gets a repeater before its farther loads. A round is kept only if
# the router leaves no violation and fewer nets are over their aims or limits;
# CLOCK_NET_ROUNDS sessions of each kind at most; after a round that failed
# for no net of its own, one net a round.
export CLOCK_NET_SLEW_SLOW = 88
export CLOCK_NET_SLEW_FAST = 60
export CLOCK_NET_SLEW_TYPICAL = 60
export CLOCK_NET_MARGIN    = 10
export CLOCK_NET_ROUNDS    = 8
export CLOCK_NET_BUFFER    = BUFx16f_ASAP7_75t_SL
export DATA_NET_SLEW       = 160
export DATA_NET_BUFFER     = BUFx8_ASAP7_75t_R
