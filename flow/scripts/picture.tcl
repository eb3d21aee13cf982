# =============================================================================
# picture.tcl : layout picture of a placed DEF
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Placement view
# Supply straps are left out so that cells, macros, pins and the M6 stripes
# kept for the top stay readable.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
