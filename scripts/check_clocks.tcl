# ----------------------------------------------------------------------------
# check_clocks.tcl  Insertion delay, skew and scheduled latency, one corner
# ----------------------------------------------------------------------------

# CHECK_DB names the database and CHECK_CORNER (slow or fast) the corner.
# A routed database is extracted, a placed one estimated.

source flow/open.tcl
source flow/clock_schedule.tcl

set check_db     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/routed.odb"}]
set corner       [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set suffix       [dict get $corner_suffix $corner]
set insertion_limit 350.0
set skew_limit      80.0
set schedule_window 15.0

read_physical_views
read_timing_views $corner
read_db $check_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # The extracted parasitics reach the timer only through a SPEF file.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file [file rootname $check_db]_check_clocks_$suffix.spef
    write_spef $spef_file
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Sinks
# ============================================================================

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# Register clock pins of core_clk; none of them is scheduled
set unscheduled {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_names} continue
    set name [get_full_name $pin]
    set latency [clock_pin_latency $pin]
    if {$latency eq ""} {
        fail "$name has no clock arrival"
        continue
    }
    lappend unscheduled [list $latency $name]
}
if {![llength $unscheduled]} { fail "no core_clk register found" }

# Macro clock pins, each in its group
set group_clock [dict create]
foreach group [schedule_groups] { dict set group_clock [dict get $group name] [dict get $group clock] }
set scheduled [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} continue
        set name [$inst getName]/$pin_name
        set group [schedule_group_of $name]
        set latency [clock_pin_latency [sta::find_pin $name]]
        if {$group eq ""} {
            fail "$name is in no scheduled group"
        } elseif {$latency eq ""} {
            fail "$name has no clock arrival"
        } else {
            dict lappend scheduled $group [list $latency $name]
        }
    }
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

set all_core $unscheduled
dict for {group members} $scheduled {
    if {[dict get $group_clock $group] eq "core_clk"} { lappend all_core {*}$members }
}
set sorted [lsort -real -index 0 $all_core]
set latest [lindex $sorted end]
puts [format "core_clk sinks %d, insertion delay max %.1f ps at %s" [llength $sorted] {*}$latest]
if {[lindex $latest 0] > $insertion_limit} {
    set over [llength [lmap item $sorted { expr {[lindex $item 0] > $insertion_limit ? 1 : [continue]} }]]
    fail [format "%d core_clk sinks over %.0f ps of insertion delay, worst %.1f ps" $over $insertion_limit [lindex $latest 0]]
}

set sorted [lsort -real -index 0 $unscheduled]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set mean [expr {[tcl::mathop::+ {*}[lmap item $sorted { lindex $item 0 }]] / [llength $sorted]}]
puts [format "unscheduled core_clk registers %d, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
          [llength $sorted] [lindex $earliest 0] [lindex $latest 0] $mean $skew]
puts "  earliest [lindex $earliest 1]"
puts "  latest   [lindex $latest 1]"
if {$skew > $skew_limit} { fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit] }

# ============================================================================
# Schedule
# ============================================================================

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/clock_schedule_$suffix.rpt w]
puts $report [format "%-12s %-9s %5s %9s %9s %9s %s" group clock pins intended "min" "max" result]
foreach group [schedule_groups] {
    set name [dict get $group name]
    set intended [dict get $group $suffix]
    if {![dict exists $scheduled $name]} {
        fail "scheduled group $name reaches no clock pin"
        continue
    }
    set values [lmap item [dict get $scheduled $name] { lindex $item 0 }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set result pass
    if {$low < $intended - $schedule_window || $high > $intended + $schedule_window} {
        set result FAIL
        fail [format "group %s at %.1f to %.1f ps, intended %.1f +/- %.0f ps" $name $low $high $intended $schedule_window]
    }
    puts $report [format "%-12s %-9s %5d %9.1f %9.1f %9.1f %s" $name [dict get $group clock] \
                      [llength $values] $intended $low $high $result]
}
close $report
puts [exec cat $report_dir/clock_schedule_$suffix.rpt]

if {$failures} {
    puts "CLOCK CHECK FAILED at $suffix: $failures failures"
    exit 1
}
puts "clock check passed at $suffix"
