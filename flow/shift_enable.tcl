# ----------------------------------------------------------------------------
# shift_enable.tcl  Scan enable held on the registers' SE pins in mode shift
# ----------------------------------------------------------------------------

# Sourced by the sessions that repair timing in mode shift (shift_hold.tcl,
# eco.tcl in mode shift, eco_vt.tcl in mode shift) before they read
# constraints/shift.sdc. That SDC holds scan_en at 1 on the port, as
# sign-off reads it. Held at the port in OpenSTA, the case value also
# reaches every clock gate's test enable, OpenSTA then passes no rising
# edge through the gates, and every gated register goes untimed in the
# session. hold_scan_enable_on_pins makes set_case_analysis on the port
# scan_en hold the SE pins of the scan flip-flops instead, so that the
# clock gates pass the clock and their registers are timed as sign-off
# times them. Every other object of a set_case_analysis goes through
# unchanged.
#
# What it changed: in run f9 the VT swap's shift session read +6.12 ps of
# hold where sign-off run s6 read +0.78 ps into a gated register's scan
# input. On the post-tree database of run f7 (probe h1,
# runs/h1_shift_enable.rst) the shift hold stage with the enable on the
# port missed three gated scan inputs (up to -6.2 ps at FF) and repaired
# 188 flit input paths that read short only because the gated registers
# dropped out of the ports' mean clock arrival.

proc register_scan_enables {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lappend pins [get_pins [$inst getName]/SE]
    }
    if {![llength $pins]} { error "shift_enable: no scan flip-flop in the database" }
    return $pins
}

proc hold_scan_enable_on_pins {} {
    if {[llength [info commands ::flow_set_case_analysis]]} return
    rename ::set_case_analysis ::flow_set_case_analysis
    proc ::set_case_analysis {value objects} {
        set kept {}
        foreach object $objects {
            if {[get_full_name $object] eq "scan_en"} {
                ::flow_set_case_analysis $value [register_scan_enables]
            } else {
                lappend kept $object
            }
        }
        if {[llength $kept]} { ::flow_set_case_analysis $value $kept }
    }
}
