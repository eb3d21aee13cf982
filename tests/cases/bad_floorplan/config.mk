# =============================================================================
# config.mk : bank settings with the top's routing layers
# =============================================================================

export BANK_UTILIZATION  = 54
export MACRO_ROWS_HALO_X = 2
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
