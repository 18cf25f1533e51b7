# ----------------------------------------------------------------------------
# post_cts.tcl  Setup and hold repair at SS and FF after the tree
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start post_cts

# Both corners in one session
read_physical_views
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [concat [cell_libs $suffix] [macro_libs]] { read_liberty -corner $corner $lib }
}
read_db $build_dir/scan_restitch.odb
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# The SDC is read once with ideal port references to find the clock nets for
# the parasitic estimate, then again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
set ::flow_role slow
read_constraints constraints/func.sdc
set_wire_parasitics

# Clock wires at the routed tree's RC, as in the clock stage
set_wire_rc -clock -resistance 0.0225 -capacitance 0.125
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

# The SDC's macro derates follow one corner. With both corners loaded, the
# macros take the slow corner's late factors and the fast corner's early ones,
# so that setup at SS and hold at FF both see their own figure. The hold
# check at SS is then read at FF's 1.05 in place of 1.365, which hides up to
# 16 ps of SS hold at the macro inputs; hold there binds at FF, and sign-off
# reads each corner alone.
set_timing_derate -early -cell_delay 0.73 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_check 1.05 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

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
corner_slack tree

# ============================================================================
# Repair
# ============================================================================

set_dont_use $repair_dont_use

# Scan enable tree
# scan_en reaches every scan flop and clock gate, but case analysis holds it
# constant in both modes, so repair_design would leave its 14,500 loads on
# one port buffer. The case is lifted while the electrical repair runs.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
estimate_parasitics -placement
corner_slack setup

# Hold buffers are named hold_* so that their area can be counted later.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 3 -max_buffer_percent 30
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    $inst rename hold_[$inst getName]
    incr hold_count
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "hold buffers %d, area %.1f um2" $hold_count $hold_area]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
corner_slack post_cts

connect_supplies
stage_end post_cts.odb
