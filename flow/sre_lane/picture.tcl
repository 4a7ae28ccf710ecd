# ============================================================================
# picture.tcl   Picture of the routed lane
# ============================================================================

source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach file $kit_cell_lefs { read_lef $file }
read_def $::env(LANE_BUILD)/final.def

# The lane is tall and narrow, so a resolution of 0.2 um a pixel gives a
# picture of about 175 by 650 pixels.
save_image -resolution 0.2 $::env(LANE_BUILD)/final.png
