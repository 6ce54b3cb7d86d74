# ============================================================================
# kit.tcl -- ASAP7 files by threshold flavour and corner
# ============================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site     asap7sc7p5t

# Flavour names in file names (LVT) and cell suffixes (L)
set kit_flavours {LVT L SLVT SL RVT R}

# Corner names of the Liberty files
set kit_corners {SS TT FF}

# Supply and temperature of each corner
set kit_corner_voltage     {SS 0.63 TT 0.70 FF 0.77}
set kit_corner_temperature {SS 100  TT 25   FF 0}

# Cells that no stage may use
#   DFFHQx4   the only Q-output flop, with no scan twin
#   *x1p* *xp*  narrow cells that block pin access (a level may free the
#               delay cells HB2xp67 to HB4xp67, which are not narrow)
#   DFFASRHQN, DFFL*, latches: the design has none of them
set kit_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFASRHQN*
    DFFL*
    DHL*
    DLL*
}

# Cells the synthesis must not map to; the scan stage puts them in
set kit_synthesis_dont_use {SDF* ICG*}

proc kit_tag {flavour} {
    return [dict get $::kit_flavours $flavour]
}

proc kit_cell_lef {flavour} {
    set tag [kit_tag $flavour]
    return $::kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc kit_sequential_liberty {flavour corner} {
    return $::kit_lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

proc kit_liberty {flavour corner} {
    set files {}
    foreach group {AO OA SIMPLE} {
        lappend files $::kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $::kit_lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files [kit_sequential_liberty $flavour $corner]
    return $files
}
