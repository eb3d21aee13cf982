# =============================================================================
# config.mk : ldu_bank partition, placement and routing settings
# =============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_BUILD ?= $(PROJECT_DIR)/build/ldu_bank
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

export FLOW_SCRIPTS    = $(PROJECT_DIR)/flow/scripts
export DESIGN_NAME     = ldu_bank
export DESIGN_NICKNAME = ldu_bank
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(LEVEL_BUILD)/synth/ldu_bank.v
export SDC_FILE            ?= $(LEVEL_BUILD)/synth/ldu_bank.sdc
export ASAP7_USE_VT        ?= LVT RVT SLVT
export CORNER              = WC

# -----------------------------------------------------------------------------
# Libraries and macros
# -----------------------------------------------------------------------------
BANK_MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_128x64

export ADDITIONAL_LEFS   = $(foreach macro,$(BANK_MACROS),$(PLATFORM_LEF)/$(macro).lef)
export ADDITIONAL_LIBS   = $(foreach macro,$(BANK_MACROS),$(PLATFORM_LIB)/$(macro).lib)
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY   = fakeram.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export BANK_UTILIZATION    = 54
export BANK_DIE_AREA_MAX   = 27790
export BANK_CHANNEL_ROWS   = 14
export BANK_BAND_MIN       = 8
export BANK_M6_PERIOD      = 9.6
export BANK_MACRO_ROW_GAP  = 0.2
# The check-bit macros of ways 1 and 2 stand in their channels, about 4.83 um
# from the low data macro (half of what the channel leaves beside them), pins
# west (bank run 17: crossing count 0.60, global route 118% and 1.1% of the
# die over 100%; at 2.7 um 140% and 1.7%; pins east, setup -106 ps at global
# route). Each is moved by whole sites until its pin edge is clear of the M5
# straps (4.806 um for way 1, 4.752 um for way 2).
export BANK_CHECK_IN_CHANNEL     = 1 2
export BANK_CHECK_CHANNEL_GAP    = 4.83
export BANK_CHECK_CHANNEL_ORIENT = R0
# M5 straps of the core grid: width, spacing, pitch and offset (um). No strap
# may lie within BANK_PIN_EDGE_CLEAR um inside the pin edge of a check-bit
# macro in a channel.
export BANK_M5_STRAPS      = 0.12 0.072 5.4 0.3
export BANK_PIN_EDGE_CLEAR = 0.1
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACE_HALO    = 2 2
export TAP_DISTANCE        = 25
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/bank_outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/bank_macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/bank_pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export SCAN_CHAIN_BITS               = 0 1 2 3
export SCAN_BAND                     = 5.4
export PLACE_DENSITY                 = 0.45
# The timing-driven placer repairs at overflows of 0.3 and 0.18. Under the
# constraints' 160 ps transition limit the first pass buffered against wires
# that the spread cells still stretched (placed wire up by 22%), so only the
# second is kept.
export GPL_KEEP_OVERFLOW             = 0.18
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
# Pins stand two M5 tracks apart and clear of the M5 straps. At one track
# the response and request pins filled every free track of the spine edge
# beside the way 2 check-bit macro, whose band then held the routed repair's
# last shorts (limits run 01).
export PLACE_PINS_ARGS               = -min_distance 2 -min_distance_in_tracks
export BANK_PIN_STRAP_CLEARANCE      = 0.4
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/bank_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The SRAM clock pins are taken off before the tree and hung on an early
# branch after it, which must lead the registers that drive the macros by
# SRAM_CLOCK_LEAD ps at the fast corner.
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/layer_rc.tcl
# The register tree and the delay ahead of it are SLVT, whose delay grows
# least towards the slow corner. With RVT there and SLVT on the SRAM branch,
# the lead grew from 85 ps at FF to 235 ps at SS, and the SRAM read data
# missed hold at SS.
CLOCK_BUFFERS                 = $(foreach size,4 6f 8 12f 16f,BUFx$(size)_ASAP7_75t_SL)
# Leaf clusters span at most 25 um. Wider, the leaves of the B4 registers
# in the crowded way channels stood far from their registers, whose clock
# pins then came out over the 60 ps slew limit at TT. No wire of the tree
# runs over 50 um between two of its cells, and the tree's nets take no
# non-default rule: with double spacing, the clock nets across the way 2
# check-bit macro found no room over it and were led round it at up to six
# times their length (bank run 15). A tree aimed at the 60 ps limit of TT and
# FF was deeper and put the timing view's clock-tree path 54 ps after the
# port registers' mean, which the top's balance then carried into flat
# timing; the routed repair of clock nets holds the limit instead.
export CTS_ARGS               = -max_skew 25 -distance_between_buffers 50 -apply_ndr none -sink_clustering_max_diameter 25 -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_SL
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
# Trims from a list of RVT buffers, the ones whose delay grows most towards
# the slow corner first, take each macro's lead at the fast corner down to
# the aim from SRAM_CLOCK_TRIM_RESERVE ps above it (section 8.3 of the
# specification). A trim may leave the macro's clock pin at the constraints'
# clock-path transition limit at the slow corner (section 11.6), no more.
# The trims are chosen on estimated wires, and the routed trims came out at
# up to 103 ps where the estimate held 88, so they are chosen at 75 ps.
export SRAM_CLOCK_TRIM_CELLS   = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_TRIM_RESERVE = 40
export SRAM_CLOCK_TRIM_SLEW    = 75
export SRAM_CLOCK_TRIM_MAX     = 4
# The B4 clock gate takes its clock two stages short of the register tree's
# root. Three stages take about 22 ps more off the skew of the SRAM read data
# at SS, but put the B4 registers, 700 of the 2,704, so far ahead of the rest
# that the port registers' mean falls between the two groups: the register
# that the port budgets count from then came out of one group in the flow and
# of the other in sign-off, 36 ps apart at SS, and the inputs missed setup
# there at sign-off by 29 ps (release run 02, first runs).
export SRAM_CAPTURE_EARLY      = 2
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
export MIN_ROUTING_LAYER     = M1
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# -----------------------------------------------------------------------------
# Routed repair
# -----------------------------------------------------------------------------
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5

# Nets with a load within 10% of their transition limit at SS or FF (clock
# nets at TT too, whose limit there is FF's) are repaired round by round (net_repair_round.tcl), clock nets ahead of the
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
