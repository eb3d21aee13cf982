# =============================================================================
# write_netlist.tcl : Verilog netlist of one saved stage
# =============================================================================

read_db $::env(NETLIST_FROM)

# Physical-only cells carry no function and stay out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_TO)
