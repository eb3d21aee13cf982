# =============================================================================
# scan_cells.tcl : flip-flops and their scan twins
# =============================================================================

# Flop families with a scan twin of the same output polarity. The threshold
# suffix (_ASAP7_75t_R, _L, _SL) is carried over unchanged.
set ::scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Scan flops that are already in place
set ::scan_masters {SDFHx1 SDFHx2 SDFHx3 SDFHx4}

proc scan_twin_name { master_name } {
  if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> family suffix] } {
    return ""
  }
  if { [dict exists $::scan_twin $family] } {
    return "[dict get $::scan_twin $family]$suffix"
  }
  return ""
}

proc is_scan_flop { master_name } {
  regexp {^([A-Za-z0-9]+)_ASAP7} $master_name -> family
  return [expr { [info exists family] && [lsearch -exact $::scan_masters $family] >= 0 }]
}
