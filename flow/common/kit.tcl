# ============================================================================
# kit.tcl   ASAP7 views, flavours and corners
# ============================================================================

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# ---------------------------------------------------------------------------
# Flavours and corners
# ---------------------------------------------------------------------------
# Synthesis and repair mix the flavours by timing. SLVT stays out unless a
# path needs it.
set kit_flavours {RVT LVT}
set kit_corners  {SS FF TT}
set kit_site     asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Cell views
# ---------------------------------------------------------------------------
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach flavour $kit_flavours {
    set tag [string index $flavour 0]
    if {$flavour eq "SLVT"} { set tag SL }
    lappend kit_cell_lefs $kit_lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc kit_liberty {corner} {
    global kit_lib_dir kit_flavours
    set files {}
    foreach flavour $kit_flavours {
        lappend files \
            $kit_lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
            $kit_lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $kit_lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $kit_lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

# ---------------------------------------------------------------------------
# Cells kept out of the netlist
# ---------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the scan flops are placed by the scan swap only.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
