# =============================================================================
# bank_views.tcl : bank abstract and one corner's timing view
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set views  $::env(VIEWS_DIR)
set corner [lindex $::env(CORNERS) 0]
file mkdir $views

# Constraints without driving cells
# The top's own drivers stand at the bank's inputs; a driving cell here would
# be counted into every arc of the view.
set source [open $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).sdc]
set kept   [open $::env(OBJECTS_DIR)/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } { puts $kept $line }
}
close $source
close $kept
read_sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed bank is extracted, and its SPEF goes with the views; a placed one
# is estimated.
if { [env_var_equals VIEW_EXTRACT 1] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/$::env(DESIGN_NAME)_$corner.spef
  read_spef $views/$::env(DESIGN_NAME)_$corner.spef
} else {
  estimate_parasitics -placement
}

# Timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib

if { [env_var_equals VIEW_LEF 1] } {
  # Netlist and constraints
  write_verilog $views/$::env(DESIGN_NAME).v
  write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc

  # Abstract
  # The M6 stripes kept for the top are open: their routing blockages become
  # gaps in the M6 obstruction.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME)_closed.lef

  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "M6" } {
      lappend stripes [list [$box yMin] [$box yMax]]
    }
  }
  set bands {}
  set low [$die yMin]
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe bottom top
    if { $bottom > $low } { lappend bands [list $low $bottom] }
    set low [expr { max($low, $top) }]
  }
  if { $low < [$die yMax] } { lappend bands [list $low [$die yMax]] }

  # Pin corridors
  # The closed layers cover the pins too. Each signal pin gets a corridor
  # cut from its layer's obstruction, from the pin out to the nearest edge,
  # widened on each side. With 0.06 um, pins at the end of a row still had no
  # access from the top (DRT-0073).
  set width_um  [expr { [$die dx] / double($dbu) }]
  set height_um [expr { [$die dy] / double($dbu) }]
  set spacing   0.12
  set text      [split [read [set closed [open $views/$::env(DESIGN_NAME)_closed.lef]]] "\n"]
  close $closed
  set corridors [dict create]
  set corridor_nets [dict create]
  set pin_boxes [dict create]
  set pin ""
  set power 0
  foreach line $text {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } { set power 0; set layer "" }
    if { $pin != "" && [regexp {USE\s+(POWER|GROUND)} $line] } { set power 1 }
    if { $pin != "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $pin } { set pin "" }
    if { $pin != "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } { continue }
    if { $pin != "" && !$power && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] } {
      set edge [lindex [lsort -real -index 1 [list [list west $x1] [list east [expr { $width_um - $x2 }]] \
        [list south $y1] [list north [expr { $height_um - $y2 }]]]] 0 0]
      set box [list [expr { $x1 - $spacing }] [expr { $y1 - $spacing }] [expr { $x2 + $spacing }] [expr { $y2 + $spacing }]]
      switch $edge {
        west  { lset box 0 -1.0 }
        east  { lset box 2 [expr { $width_um + 1.0 }] }
        south { lset box 1 -1.0 }
        north { lset box 3 [expr { $height_um + 1.0 }] }
      }
      dict lappend corridors $layer $box
      set bterm [$block findBTerm $pin]
      dict lappend corridor_nets $layer [expr { $bterm == "NULL" ? $pin : [[$bterm getNet] getName] }]
      dict lappend pin_boxes $layer [list $x1 $y1 $x2 $y2]
    }
  }

  # Supply straps stay closed inside the corridors.
  set supply_shapes [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] } { continue }
        dict lappend supply_shapes [[$wire getTechLayer] getName] [list [expr { [$wire xMin] / double($dbu) }] \
          [expr { [$wire yMin] / double($dbu) }] [expr { [$wire xMax] / double($dbu) }] [expr { [$wire yMax] / double($dbu) }]]
      }
    }
  }
  foreach layer [dict keys $corridors] {
    if { ![dict exists $supply_shapes $layer] } { dict set supply_shapes $layer {} }
  }

  # Other nets' wires stay closed inside the corridors
  # A corridor is wider than its pin, and the bank's own wires of other nets
  # may run in it up to 0.04 um from the edge; left open, the top's router
  # put a wire on such a track at the edge, 36 nm from the bank's (M5.S.2).
  # Every wire and via of a net other than the corridor's own is kept closed
  # there, except on the pins' own tracks: closed there, they stood within the
  # end-of-line keep-out of the top's wires on the pins (Lef58EolKeepOut on
  # M5, 4,368 of them in release run 05 at e4047b4). Only the pin's own net
  # meets the top's wire on its track.
  set reach [dict create]
  foreach layer [dict keys $corridors] {
    set ux1 1e9; set uy1 1e9; set ux2 -1e9; set uy2 -1e9
    foreach box [dict get $corridors $layer] {
      lassign $box bx1 by1 bx2 by2
      set ux1 [expr { min($ux1, $bx1) }]; set uy1 [expr { min($uy1, $by1) }]
      set ux2 [expr { max($ux2, $bx2) }]; set uy2 [expr { max($uy2, $by2) }]
    }
    dict set reach $layer [list $ux1 $uy1 $ux2 $uy2]
  }
  set signal_shapes [dict create]
  set shape [odb::dbShape]
  set shapes_itr [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } { continue }
    $shapes_itr begin [$net getWire]
    while { [$shapes_itr next $shape] } {
      set boxes {}
      if { [$shape isVia] } {
        lassign [$shape getViaXY] vx vy
        set via [$shape getTechVia]
        if { $via == "NULL" } { continue }
        foreach vbox [$via getBoxes] {
          lappend boxes [list [[$vbox getTechLayer] getName] [expr { $vx + [$vbox xMin] }] [expr { $vy + [$vbox yMin] }] \
            [expr { $vx + [$vbox xMax] }] [expr { $vy + [$vbox yMax] }]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach item $boxes {
        lassign $item layer sx1 sy1 sx2 sy2
        if { ![dict exists $corridors $layer] } { continue }
        set sx1 [expr { $sx1 / double($dbu) }]
        set sy1 [expr { $sy1 / double($dbu) }]
        set sx2 [expr { $sx2 / double($dbu) }]
        set sy2 [expr { $sy2 / double($dbu) }]
        lassign [dict get $reach $layer] ux1 uy1 ux2 uy2
        if { $sx1 >= $ux2 || $sx2 <= $ux1 || $sy1 >= $uy2 || $sy2 <= $uy1 } { continue }
        dict lappend signal_shapes $layer [list [$net getName] $sx1 $sy1 $sx2 $sy2]
      }
    }
  }
  set kept_signal [dict create]
  foreach layer [dict keys $corridors] {
    dict set kept_signal $layer {}
    if { ![dict exists $signal_shapes $layer] } { continue }
    foreach box [dict get $corridors $layer] owner [dict get $corridor_nets $layer] {
      lassign $box bx1 by1 bx2 by2
      foreach item [dict get $signal_shapes $layer] {
        lassign $item name sx1 sy1 sx2 sy2
        if { $name == $owner || $sx1 >= $bx2 || $sx2 <= $bx1 || $sy1 >= $by2 || $sy2 <= $by1 } { continue }
        dict lappend kept_signal $layer [list [expr { max($sx1, $bx1) }] [expr { max($sy1, $by1) }] \
          [expr { min($sx2, $bx2) }] [expr { min($sy2, $by2) }]]
      }
    }
  }

  proc carve { rects box } {
    lassign $box bx1 by1 bx2 by2
    set pieces {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if { $bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1 } {
        lappend pieces $rect
        continue
      }
      if { $x1 < $bx1 } { lappend pieces [list $x1 $y1 $bx1 $y2] }
      if { $bx2 < $x2 } { lappend pieces [list $bx2 $y1 $x2 $y2] }
      set cx1 [expr { max($x1, $bx1) }]
      set cx2 [expr { min($x2, $bx2) }]
      if { $y1 < $by1 } { lappend pieces [list $cx1 $y1 $cx2 $by1] }
      if { $by2 < $y2 } { lappend pieces [list $cx1 $by2 $cx2 $y2] }
    }
    return $pieces
  }

  # Obstructions, layer by layer
  set order {}
  set shapes [dict create]
  set in_obs 0
  set head {}
  set tail {}
  foreach line $text {
    if { [regexp {^\s*OBS\s*$} $line] } { set in_obs 1; lappend head $line; continue }
    if { $in_obs && [regexp {^\s*END\s*$} $line] } { set in_obs 2 }
    if { $in_obs == 1 } {
      if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
        if { [lsearch -exact $order $layer] < 0 } { lappend order $layer }
      } elseif { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] } {
        dict lappend shapes $layer [list $x1 $y1 $x2 $y2]
      }
      continue
    }
    if { $in_obs == 2 } { lappend tail $line } else { lappend head $line }
  }

  set lef [open $views/$::env(DESIGN_NAME).lef w]
  puts $lef [join $head "\n"]
  foreach layer $order {
    puts $lef "    LAYER $layer ;"
    if { $layer == "M6" } {
      set rects {}
      foreach band $bands {
        lassign $band bottom top
        lappend rects [list [expr { [$die xMin] / double($dbu) }] [expr { $bottom / double($dbu) }] \
          [expr { [$die xMax] / double($dbu) }] [expr { $top / double($dbu) }]]
      }
    } else {
      set rects [dict get $shapes $layer]
      if { [dict exists $corridors $layer] } {
        foreach box [dict get $corridors $layer] { set rects [carve $rects $box] }
        set closed [dict get $kept_signal $layer]
        foreach pin_box [dict get $pin_boxes $layer] {
          lassign $pin_box px1 py1 px2 py2
          set closed [carve $closed [list $px1 -1.0 $px2 [expr { $height_um + 1.0 }]]]
        }
        set pieces {}
        foreach piece $closed {
          lassign $piece cx1 cy1 cx2 cy2
          if { $cx2 > $cx1 && $cy2 > $cy1 && [lsearch -exact $pieces $piece] < 0 } { lappend pieces $piece }
        }
        puts "Abstract, $layer: [llength $pieces] pieces of other nets' wires kept closed in the pin corridors"
        lappend rects {*}$pieces
        foreach box [dict get $corridors $layer] {
          foreach strap [dict get $supply_shapes $layer] {
            lassign $box bx1 by1 bx2 by2
            lassign $strap sx1 sy1 sx2 sy2
            if { $sx1 < $bx2 && $sx2 > $bx1 && $sy1 < $by2 && $sy2 > $by1 } {
              lappend rects [list [expr { max($sx1, $bx1) }] [expr { max($sy1, $by1) }] \
                [expr { min($sx2, $bx2) }] [expr { min($sy2, $by2) }]]
            }
          }
        }
      }
    }
    foreach rect $rects { puts $lef [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect] }
  }
  puts $lef [join $tail "\n"]
  close $lef
  puts "Abstract with [llength $stripes] open M6 stripes: $views/$::env(DESIGN_NAME).lef"
}
