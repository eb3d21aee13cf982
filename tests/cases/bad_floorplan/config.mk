# =============================================================================
# config.mk : bank settings with the top's routing layers
# =============================================================================

export BANK_UTILIZATION  = 54
export MACRO_ROWS_HALO_X = 2
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
# Way 0's check-bit macro is to stand R0 in its channel below the data row;
# the layout has it turned MY and beside the data macros.
export BANK_CHECK_IN_CHANNEL     = 0
export BANK_CHECK_CHANNEL_ORIENT = R0
