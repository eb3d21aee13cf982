# =============================================================================
# picture.tcl : layout picture of a placed DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Placement view
# Supply straps are left out so that cells, macros, pins and the M6 stripes
# kept for the top stay readable; cells are drawn however small they are.
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 720 }]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
