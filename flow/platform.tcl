# ----------------------------------------------------------------------------
# platform.tcl  ASAP7 views, corners and cell choices
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# Cell libraries
# Liberty comes from run-time copies that make unpacks under build/flow/lib.
set library_dir  $build_dir/lib
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags      {L SL R}
set macro_names  {fakeregfile_128x64 fakeram_256x128}
set site_name    asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set clock_gate_cell ICGx1_ASAP7_75t_R

# Layers
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set pin_layers    {M4 M6}

# Corners by role
set corner_suffix {slow SS typical TT fast FF}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and SDF and ICG cells are placed on purpose only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# RVT is read for the ICG only; repair picks LVT or SLVT.
set repair_dont_use [concat $dont_use_cells {*_ASAP7_75t_R}]

proc vt_name {tag} {
    return [dict get {L LVT SL SLVT R RVT} $tag]
}

proc cell_lefs {} {
    global platform_dir vt_tags
    set files {}
    foreach tag $vt_tags {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    return $files
}

proc macro_lefs {} {
    global platform_dir macro_names
    return [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
}

# Standard-cell Liberty of one corner (SS, TT or FF) for the given Vt tags
proc cell_libs {corner {tags {}}} {
    global library_dir vt_tags
    if {![llength $tags]} { set tags $vt_tags }
    set files {}
    foreach tag $tags {
        set vt [vt_name $tag]
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                       SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
            lappend files $library_dir/asap7sc7p5t_[format $group $vt $corner].lib
        }
    }
    return $files
}

# Macros have a typical view only, used at every corner
proc macro_libs {} {
    global library_dir macro_names
    return [lmap name $macro_names { string cat $library_dir/$name.lib }]
}
