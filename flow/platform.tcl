# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# Threshold flavours, by Liberty tag and LEF tag
set vt_tags {LVT L RVT R SLVT SL}

set cell_lefs {}
foreach {vt tag} $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty files of one corner, macros last
proc corner_libs {corner macros} {
    global platform_dir vt_tags
    set dir $platform_dir/lib/NLDM
    set files {}
    foreach {vt tag} $vt_tags {
        lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    foreach macro $macros {
        lappend files $dir/$macro.lib
    }
    return $files
}

proc macro_lefs {macros} {
    global platform_dir
    return [lmap macro $macros {string cat $platform_dir/lef/$macro.lef}]
}

# Cells kept out of layout repair
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQNx1_* DFFLQx4_*}

# Synthesis maps no scan flop or clock gate of its own: scan is added in the floorplan, and gates are instantiated.
set synth_dont_use [concat $layout_dont_use SDF* ICG*]
