# =============================================================================
# def_netlist.tcl : Verilog netlist of a placed or routed DEF
# =============================================================================

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap carry no function and stay out
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
