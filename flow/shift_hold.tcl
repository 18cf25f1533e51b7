# ----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in mode shift at SS and FF
# ----------------------------------------------------------------------------

# In mode shift one scan clock drives all three clock ports, so a path that
# crosses from msg_clk's or cfg_clk's tree (about 85 ps at SS) to core_clk's
# (about 290 ps) must hold for the difference of the trees. The scan flops'
# Liberty times their D input with scan enable high as well, so the
# crossings' D paths into the synchronizers need hold delay in this mode
# although they are not captured in it (on the post-tree database of run
# f3: -59.8 ps at FF, -1,624 ps in all). This stage repairs hold with the
# shift constraints alone. The same paths carry func data under their
# max-delay bounds, which global routing (route.tcl) times again.

source flow/open.tcl
stage_start shift_hold

read_physical_views
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [concat [cell_libs $suffix] [macro_libs]] { read_liberty -corner $corner $lib }
}
read_db $build_dir/post_cts.odb
set block [ord::get_db_block]

proc corner_slack {label} {
    foreach corner {slow fast} {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
            puts [format "%-10s %-5s %-6s worst slack %8s ps" $label $corner [dict get {max setup min hold} $side] $slack]
        }
    }
    report_tns -max
    report_tns -min
}

# ============================================================================
# Shift
# ============================================================================

# The scan enable is held on the registers' SE pins and not at the port,
# so that the gated registers are timed (flow/shift_enable.tcl).
source flow/shift_enable.tcl
hold_scan_enable_on_pins

set ::flow_role slow
read_constraints constraints/shift.sdc
set_wire_parasitics

# Clock wires at the routed tree's RC, as in the clock stage
set_wire_rc -clock -resistance 0.0225 -capacitance 0.125
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_timing_derate -early -cell_delay 0.73 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_check 1.05 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
estimate_parasitics -placement
corner_slack shift

set_dont_use $repair_dont_use
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    $inst rename hold_shift_[$inst getName]
    incr hold_count
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "shift hold buffers %d, area %.1f um2" $hold_count $hold_area]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
corner_slack shift_repaired

connect_supplies
stage_end shift_hold.odb
