# ----------------------------------------------------------------------------
# report_timing.tcl  Placed timing at the slow corner, by clock
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start report_timing

read_physical_views
read_timing_views slow
read_db $build_dir/placed.odb
read_constraints constraints/func.sdc
set_wire_parasitics
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Slack by clock
# Endpoints are counted once each, at their worst path.
proc clock_slack {clock_name side} {
    set paths [find_timing_paths -path_group $clock_name -path_delay $side \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths { set total [expr {$total + [$path slack]}] }
    set worst [find_timing_paths -path_group $clock_name -path_delay $side -group_path_count 1]
    set worst_slack [expr {[llength $worst] ? [[lindex $worst 0] slack] : "inf"}]
    return [list $worst_slack $total [llength $paths]]
}

set summary [open $report_dir/timing_summary.rpt w]
puts $summary [format "%-10s %-6s %12s %12s %10s" clock check "WNS (ps)" "TNS (ps)" failing]
foreach clock_name {core_clk msg_clk cfg_clk} {
    foreach side {max min} {
        lassign [clock_slack $clock_name $side] worst total count
        set worst [expr {$worst eq "inf" ? "none" : [format %.1f [sta::time_sta_ui $worst]]}]
        puts $summary [format "%-10s %-6s %12s %12.1f %10d" $clock_name [dict get {max setup min hold} $side] \
                           $worst [sta::time_sta_ui $total] $count]
    }
}
close $summary
puts [exec cat $report_dir/timing_summary.rpt]

# Worst paths
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/setup_endpoints.rpt

# core_clk paths within 50 ps of failing, with their logic depth: the cells
# between the launching register or macro and the endpoint, buffers included
proc cell_name {pin} {
    if {[catch {get_full_name [get_cells -of_objects $pin]} name]} { return "" }
    return $name
}

set depth_report [open $report_dir/setup_depth.rpt w]
puts $depth_report [format "%9s %5s %6s  %s" "slack" depth buffers "start -> end"]
foreach path [find_timing_paths -path_group core_clk -path_delay max -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max 50] {
    # Path pins run from the endpoint back through the clock network: keep
    # the data part, which ends at the launching clock pin or input port.
    set pins {}
    foreach pin [[$path path] pins] {
        lappend pins $pin
        if {[get_property $pin is_register_clock]} break
    }
    set start_cell [cell_name [lindex $pins end]]
    set end_cell [cell_name [lindex $pins 0]]
    set cells {}
    set buffers 0
    foreach pin $pins {
        set name [cell_name $pin]
        if {$name eq "" || $name in [concat $cells [list $start_cell $end_cell]]} continue
        lappend cells $name
        if {[regexp {^(BUF|HB)} [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} { incr buffers }
    }
    puts $depth_report [format "%9.1f %5d %6d  %s -> %s" [sta::time_sta_ui [$path slack]] [llength $cells] $buffers \
                            [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
}
close $depth_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Cells and Vt mix
set block [ord::get_db_block]
set counts [dict create total 0 L 0 SL 0 R 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    dict incr counts total
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} { dict incr counts $vt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d (taps aside), area %.1f um2, LVT %d, SLVT %d (%.1f%%), RVT %d" \
          [dict get $counts total] $area [dict get $counts L] [dict get $counts SL] \
          [expr {100.0 * [dict get $counts SL] / [dict get $counts total]}] [dict get $counts R]]
report_design_area

puts "== report_timing done"
