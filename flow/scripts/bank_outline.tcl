# =============================================================================
# bank_outline.tcl : bank outline from cell area and way columns
# =============================================================================

source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if { [$candidate getName] == $::env(PLACE_SITE) } { set site $candidate }
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Cell and macro area
# Flops count at the area of their scan twins, which replace them after the
# floorplan, so the starting utilization holds for the scan netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin_name [$master getName]]
  if { $twin != "" } { set master [$db findMaster $twin] }
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Way columns
# Four columns, each a way pair of data macros around a logic channel whose
# rows must stay at least BANK_CHANNEL_ROWS wide between the halos. A column
# is a whole number of sites, so the macros keep to the site grid.
set data   [$db findMaster fakeram_256x128]
set data_w [expr { [$data getWidth] / double($dbu) }]
set data_h [expr { [$data getHeight] / double($dbu) }]
set halo   $::env(MACRO_ROWS_HALO_X)
set column  [expr { ceil((2 * $data_w + 2 * $halo + $::env(BANK_CHANNEL_ROWS)) / $site_width) * $site_width }]
set channel [expr { $column - 2 * $data_w }]
set width   [expr { 4 * $column }]

# Height at the starting utilization
# The die may not pass the area that the RTL freeze set (BANK_DIE_AREA_MAX).
# The design-rule limits grew the netlist by a row's worth of cells, and the
# rounded-up height then gave 205.848 x 135.27 um, 27,845 um2; the height is
# held to the last whole row within that area, which keeps the utilization
# within 0.2% of its target.
set utilization [expr { $::env(BANK_UTILIZATION) / 100.0 }]
set height [expr { ($cell_area + $macro_area) / $utilization / $width }]
set height [expr { ceil($height / $row_height) * $row_height }]
set most   [expr { floor($::env(BANK_DIE_AREA_MAX) / $width / $row_height) * $row_height }]
if { $height > $most } {
  puts [format "Bank height %.3f um held to %.3f um, the last row within %.1f um2" $height $most $::env(BANK_DIE_AREA_MAX)]
  set height $most
}

# Data row, check-bit row and the datapath band must fit
set check   [$db findMaster fakeram7_256x32]
set check_h [expr { [$check getHeight] / double($dbu) }]
set least   [expr { $data_h + $check_h + $::env(BANK_BAND_MIN) }]
if { $height < $least } {
  utl::warn FLW 901 "Bank height [format %.2f $height] um is under the macro rows' [format %.2f $least] um; utilization falls below target."
  set height [expr { ceil($least / $row_height) * $row_height }]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Bank outline: %.3f x %.3f um (cells %.1f um2, macros %.1f um2, channel %.3f um, utilization %.1f%%)" \
  $width $height $cell_area $macro_area $channel \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
