# ----------------------------------------------------------------------------
# route.tcl  Global routing on M2 to M7, with setup repair
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start global_route

read_physical_views
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [concat [cell_libs $suffix] [macro_libs]] { read_liberty -corner $corner $lib }
}
read_db $build_dir/shift_hold.odb
set block [ord::get_db_block]

# Constraints, as after the tree
set ::flow_role slow
read_constraints constraints/func.sdc
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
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

# ============================================================================
# Global route
# ============================================================================

# M1 carries the cells' pins only. M2 keeps half of its tracks and M3 35%
# in reserve for pin access; M4 to M7 keep 15%. With a quarter on every
# layer, the router took 28 rounds to clear its overflow and detoured the
# framer and APS engine paths to -450 ps at SS. With a quarter on M2 and M3
# (runs b2 and f1) global routing used 29% of those layers and detailed
# routing's first pass left 17,588 markers there, shorts and end-of-line
# spacing at cell pins: the guides packed M2 and M3 tighter than pin access
# allows.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
file mkdir $build_dir/reports
global_route -congestion_iterations 50 -critical_nets_percentage 10 -verbose \
    -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
corner_slack global_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} > $build_dir/reports/global_route_setup.rpt

# Repair at global route
# Wire parasitics from the guides are nearer the routed ones than the
# placement estimate, so slew and setup are repaired before the routes are
# drawn. Hold is left to the ECO stage on extracted parasitics: with the
# guides updated after every buffer, the hold repair of 3,139 endpoints
# had not ended after 15 minutes (run c3), while the ECO stage repaired
# 1,156 endpoints of run f3 in under 6 minutes.
set_dont_use $repair_dont_use
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
connect_supplies

estimate_parasitics -global_routing
corner_slack repaired

connect_supplies
stage_end global_route.odb
