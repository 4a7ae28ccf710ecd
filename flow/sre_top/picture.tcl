# ============================================================================
# picture.tcl   Picture of the placed top
# ============================================================================

source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach file $kit_cell_lefs { read_lef $file }
foreach master {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_lef $kit_lef_dir/$master.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(TOP_BUILD)/2_place.def

# At 1 um a pixel the L of about 690 by 230 um gives a picture of about
# 690 by 230 pixels.
save_image -resolution 1.0 $::env(TOP_BUILD)/placed.png
