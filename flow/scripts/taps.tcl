# =============================================================================
# taps.tcl : well taps, with taps by script in short rows
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set tap   [$db findMaster $::env(TAP_CELL_NAME)]
set step  [expr { round($::env(TAP_DISTANCE) * $dbu) }]

# Stock rule
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# Taps already in each row
set taps_at [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    lassign [$inst getLocation] x y
    dict lappend taps_at $y $x
  }
}

# Bare row pieces
# Rows under 14 um beside a macro, such as the channels between macros, get
# no taps from the stock rule. Every such piece gets a tap at each end and at
# the tap distance between them.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_low  [$box xMin]
  set x_high [expr { [$box xMax] - [$tap getWidth] }]
  set y      [$box yMin]
  set covered 0
  if { [dict exists $taps_at $y] } {
    foreach x [dict get $taps_at $y] {
      if { $x >= [$box xMin] && $x < [$box xMax] } { set covered 1 }
    }
  }
  if { $covered || $x_high < $x_low } { continue }

  set site_width [[$row getSite] getWidth]
  set places [list $x_low]
  for { set x [expr { $x_low + $step }] } { $x < $x_high } { incr x $step } {
    lappend places [expr { $x_low + (($x - $x_low) / $site_width) * $site_width }]
  }
  lappend places [expr { $x_low + (($x_high - $x_low) / $site_width) * $site_width }]

  foreach x [lsort -integer -unique $places] {
    set inst [odb::dbInst_create $block $tap "TAP_row_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}
puts "Taps placed by script in bare row pieces: $added"
