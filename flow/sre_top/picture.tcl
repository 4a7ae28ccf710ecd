# ============================================================================
# picture.tcl   Picture of the placed or the routed top
# ============================================================================

source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach file $kit_cell_lefs { read_lef $file }
foreach master {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_lef $kit_lef_dir/$master.lef
}
read_lef $::env(LANE_LEF)

# TOP_PICTURE names the stage's DEF and the picture: the placement by
# default, final for the routed top.
set stage 2_place
set picture placed
if {[info exists ::env(TOP_PICTURE)] && $::env(TOP_PICTURE) eq "final"} {
    set stage final
    set picture final
}
read_def $::env(TOP_BUILD)/$stage.def

# At 1 um a pixel the L of about 710 by 240 um gives a picture of about
# 710 by 240 pixels.
save_image -resolution 1.0 $::env(TOP_BUILD)/$picture.png
