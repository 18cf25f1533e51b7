# ----------------------------------------------------------------------------
# derate_margin.tcl  Worst slack of the final database against the OCV derate
# ----------------------------------------------------------------------------

# Sign-off times the block with a 5% on-chip variation derate on cells and
# nets (constraints/derates.sdc). A chip that times the slice with a wider
# derate takes slack from its hold and setup paths; this report gives the
# block's worst setup and hold slack and its failing endpoints for each
# derate from 5% up, so that chip integration can read the widest derate
# that the block meets.
#
# DERATE_MODE (func or shift) and DERATE_CORNER (slow, typical or fast) pick
# the constraints and the corner, one corner a session as at sign-off. The
# session reads the final database, the corner's SPEF view and the sign-off
# constraints with their input drivers; in mode shift the scan enable is
# held on the registers' SE pins, as for the shift views (flow/views.tcl).
# Only the derates of cells and nets change from step to step: the SRAM
# derates and check scaling of constraints/derates.sdc stay as they are.
# The table goes to reports/derate_margin_MODE_CORNER.txt.

source flow/open.tcl

set mode   [expr {[info exists ::env(DERATE_MODE)] ? $::env(DERATE_MODE) : "func"}]
set corner [expr {[info exists ::env(DERATE_CORNER)] ? $::env(DERATE_CORNER) : "fast"}]
if {$mode ni {func shift}} { error "DERATE_MODE $mode is not func or shift" }
if {![dict exists $corner_suffix $corner]} { error "DERATE_CORNER $corner is not one of [dict keys $corner_suffix]" }
set suffix [dict get $corner_suffix $corner]
set spef_file $build_dir/views/ohp_slice_$suffix.spef
set db_file   $build_dir/final/ohp_slice.odb
foreach file [list $db_file $spef_file] {
    if {![file exists $file]} { error "missing $file" }
}

read_physical_views
read_timing_views $corner
read_db $db_file
read_spef $spef_file
set ::clock_tree_built 1
if {$mode eq "shift"} {
    source flow/shift_enable.tcl
    hold_scan_enable_on_pins
}
read_constraints constraints/$mode.sdc

# Worst slack (ps) and the count of endpoints under 0 ps on one side
proc side_figures {side} {
    set worst_paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $worst_paths]} { error "no [dict get {max setup min hold} $side] path in mode $::mode" }
    set worst [sta::time_sta_ui [[lindex $worst_paths 0] slack]]
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max -0.0001]]
    return [list $worst $failing]
}

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/derate_margin_${mode}_$suffix.txt w]
set header [format "%-6s %-4s %5s %12s %8s %12s %8s" mode corner ocv setup_ps failing hold_ps failing]
puts $report $header
puts $header
foreach ocv {5 6 7 8 9 10 12 15} {
    set early [expr {1.0 - $ocv / 100.0}]
    set late  [expr {1.0 + $ocv / 100.0}]
    set_timing_derate -early -cell_delay $early
    set_timing_derate -late  -cell_delay $late
    set_timing_derate -early -net_delay  $early
    set_timing_derate -late  -net_delay  $late
    lassign [side_figures max] setup setup_failing
    lassign [side_figures min] hold hold_failing
    set line [format "%-6s %-4s %4d%% %12.3f %8d %12.3f %8d" \
                  $mode $suffix $ocv $setup $setup_failing $hold $hold_failing]
    puts $report $line
    puts $line
}
close $report
