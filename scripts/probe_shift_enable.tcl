# ----------------------------------------------------------------------------
# probe_shift_enable.tcl  Shift hold with the scan enable held at the port
#                         or on the registers' SE pins
# ----------------------------------------------------------------------------

# A probe, not a check: it passes or fails nothing. It times the shift mode
# on a post-tree database as flow/shift_hold.tcl does (placement parasitics,
# the routed tree's clock wire RC, the SDC read again once the tree is
# built) and lists every endpoint with negative hold or setup slack at SS
# and FF, with its startpoint, so that two ways of holding the scan enable
# can be compared:
#   port  constraints/shift.sdc as written: scan_en held at 1 on the port,
#         which also holds every clock gate's test enable (the flow's
#         shift_hold stage and the ECO's shift session);
#   pins  scan_en held at 1 on the SE pins of the scan flops only, as
#         flow/eco_vt_shift.tcl does, so the clock gates pass the clock.
#
#   PROBE_DB=build/flow/post_cts.odb PROBE_VARIANT=pins PROBE_OUT=ends.txt \
#     openroad -exit scripts/probe_shift_enable.tcl
#
# Output lines: corner, check, endpoint, slack in ps, startpoint; and one
# line "scan_clk mean arrival" with the latency that at_mean_arrival gives
# the scan and flit ports at each corner.

source flow/open.tcl

foreach name {PROBE_DB PROBE_VARIANT PROBE_OUT} {
    if {![info exists ::env($name)]} { error "probe: $name is not set" }
}
set variant $::env(PROBE_VARIANT)
if {$variant ni {port pins}} { error "probe: PROBE_VARIANT must be port or pins, not $variant" }
if {![file exists $::env(PROBE_DB)]} { error "probe: no database $::env(PROBE_DB)" }

read_physical_views
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [concat [cell_libs $suffix] [macro_libs]] { read_liberty -corner $corner $lib }
}
read_db $::env(PROBE_DB)

if {$variant eq "pins"} {
    proc register_scan_enables {} {
        set pins {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            lappend pins [get_pins [$inst getName]/SE]
        }
        return $pins
    }
    rename ::set_case_analysis ::probe_set_case_analysis
    proc ::set_case_analysis {value objects} {
        set kept {}
        foreach object $objects {
            if {[get_full_name $object] eq "scan_en"} {
                ::probe_set_case_analysis $value [register_scan_enables]
            } else {
                lappend kept $object
            }
        }
        if {[llength $kept]} { ::probe_set_case_analysis $value $kept }
    }
}

set ::flow_role slow
read_constraints constraints/shift.sdc
set_wire_parasitics
set_wire_rc -clock -resistance 0.0225 -capacitance 0.125
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_timing_derate -early -cell_delay 0.73 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_check 1.05 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
estimate_parasitics -placement

set out [open $::env(PROBE_OUT) w]
foreach corner {slow fast} {
    puts $out [format "scan_clk mean arrival %s %.2f ps" $corner [mean_clock_arrival scan_clk $corner]]
}
set count 0
foreach corner {slow fast} {
    foreach {side check} {min hold max setup} {
        set paths [find_timing_paths -path_delay $side -scenes $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        foreach path $paths {
            puts $out [format "%s %s %s %.1f %s" $corner $check [get_full_name [$path pin]] \
                [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]]]
            incr count
        }
    }
}
close $out
puts "probe $variant: $count endpoints with negative slack written to $::env(PROBE_OUT)"
