# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Threshold flavours
# The first one gives the flops, lockup latches, taps and ties.
set vt_flavours {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

# Physical views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
set macro_lefs [list $kit_dir/lef/fakeregfile_128x64.lef]

# Liberty per corner
set corners {SS TT FF}
foreach corner $corners {
    set cell_libs($corner) {}
    foreach vt $vt_flavours {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] name release
            lappend cell_libs($corner) $kit_lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend cell_libs($corner) $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# The register file has only a typical view, which serves every corner and is derated in the SDC.
set macro_libs [list $kit_lib_dir/fakeregfile_128x64.lib]
set macro_masters {fakeregfile_128x64}

# Cell names
set primary_tag [dict get $vt_tags [lindex $vt_flavours 0]]
set cell_suffix _ASAP7_75t_$primary_tag
set clock_gate_cell ICGx1_ASAP7_75t_R
set flop_cell DFFHQNx1$cell_suffix
set scan_flop_cell SDFHx1$cell_suffix
set lockup_latch_cell DLLx1$cell_suffix
set tap_cell TAPCELL$cell_suffix
set tie_high_cell TIEHIx1$cell_suffix
set tie_low_cell TIELOx1$cell_suffix

# Cells kept out of repair
# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the pins of their neighbours.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}

# Synthesis maps every flop to DFFHQNx1, so that the scan swap has one master to replace.
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG* DHL* DLL* DFFASRHQNx1* DFFHQNx2* DFFHQNx3*}]

# Rows, parasitics and tracks
set place_site asap7sc7p5t
set rc_script $kit_dir/setRC.tcl
set tracks_script $kit_dir/openRoad/make_tracks.tcl
