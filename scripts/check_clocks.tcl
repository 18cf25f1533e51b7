# ----------------------------------------------------------------------------
# check_clocks.tcl  Insertion delay, skew and scheduled latency, one corner
# ----------------------------------------------------------------------------

# CHECK_DB names the database and CHECK_CORNER (slow, typical or fast) the
# corner. A routed database is extracted, a placed one estimated. The limits
# and the schedule are judged at SS and FF. The schedule has no figure at TT,
# so the typical corner is reported only.

source flow/open.tcl
source flow/clock_schedule.tcl

set check_db     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/routed.odb"}]
set corner       [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {![dict exists $corner_suffix $corner]} { error "CHECK_CORNER $corner is not one of [dict keys $corner_suffix]" }
set suffix       [dict get $corner_suffix $corner]
set judged       [expr {$suffix in {SS FF}}]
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

# Sink kind, the cell family or macro and its pin (SDFH/CLK)
proc sink_kind {cell_name pin_name} {
    regexp {^(.+?)x[0-9p]+_ASAP7_} $cell_name -> cell_name
    return $cell_name/$pin_name
}

# Register clock pins of a clock, as {latency name kind}
proc register_sinks {clock_name} {
    global macro_names
    set sinks {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set cell_name [[[$pin instance] cell] name]
        if {$cell_name in $macro_names} continue
        set name [get_full_name $pin]
        set latency [clock_pin_latency $pin]
        if {$latency eq ""} {
            fail "$name has no clock arrival"
            continue
        }
        lappend sinks [list $latency $name [sink_kind $cell_name [lindex [split $name /] end]]]
    }
    if {![llength $sinks]} { fail "no $clock_name register found" }
    return $sinks
}

# Register clock pins; none of them is scheduled
set unscheduled [register_sinks core_clk]
set register_groups [list core_registers core_clk $unscheduled \
                         msg_registers msg_clk [register_sinks msg_clk] \
                         cfg_registers cfg_clk [register_sinks cfg_clk]]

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
            dict lappend scheduled $group [list $latency $name [sink_kind [[$inst getMaster] getName] $pin_name]]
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
set insertion_max [lindex $latest 0]
puts [format "core_clk sinks %d, insertion delay max %.1f ps at %s" [llength $sorted] {*}[lrange $latest 0 1]]
if {$judged && [lindex $latest 0] > $insertion_limit} {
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
if {$judged && $skew > $skew_limit} { fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit] }

# ============================================================================
# Schedule
# ============================================================================

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/clock_schedule_$suffix.rpt w]
puts $report [format "%-12s %-9s %5s %9s %9s %9s %s" group clock pins intended "min" "max" result]
set group_rows {}
foreach group [schedule_groups] {
    set name [dict get $group name]
    if {![dict exists $scheduled $name]} {
        fail "scheduled group $name reaches no clock pin"
        continue
    }
    set values [lmap item [dict get $scheduled $name] { lindex $item 0 }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set intended -
    set result -
    if {$judged} {
        set intended [format %.1f [dict get $group $suffix]]
        set result pass
        if {$low < $intended - $schedule_window || $high > $intended + $schedule_window} {
            set result FAIL
            fail [format "group %s at %.1f to %.1f ps, intended %.1f +/- %.0f ps" $name $low $high $intended $schedule_window]
        }
    }
    puts $report [format "%-12s %-9s %5d %9s %9.1f %9.1f %s" $name [dict get $group clock] \
                      [llength $values] $intended $low $high $result]
    lappend group_rows [list $name [dict get $group clock] $intended $result]
}
close $report
puts [exec cat $report_dir/clock_schedule_$suffix.rpt]

# ============================================================================
# Group table
# ============================================================================

# One row a scheduled group, register group and clock, tab-separated, read
# by scripts/clock_table.py. Sinks are counted by kind (SDFH/CLK:13200).
proc table_row {channel row name clock members intended result} {
    set values [lmap item $members { lindex $item 0 }]
    set kinds [dict create]
    foreach item $members { dict incr kinds [lindex $item 2] }
    set sinks [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] { string cat $kind : $count }] ,]
    puts $channel [join [list $row $name $clock [llength $values] $intended \
                             [format %.1f [tcl::mathfunc::min {*}$values]] \
                             [format %.1f [tcl::mathfunc::max {*}$values]] $result $sinks] \t]
}

set table_file $report_dir/clock_groups_$suffix.tsv
set table [open $table_file w]
puts $table "# corner $suffix"
puts $table "# database [file normalize $check_db]"
puts $table [join {row name clock pins intended min max result sinks} \t]
foreach row $group_rows {
    lassign $row name clock_name intended result
    table_row $table group $name $clock_name [dict get $scheduled $name] $intended $result
}
foreach {name clock_name members} $register_groups {
    if {![llength $members]} continue
    set result -
    if {$name eq "core_registers" && $judged} { set result [expr {$skew > $skew_limit ? "FAIL" : "pass"}] }
    table_row $table registers $name $clock_name $members - $result
}
foreach {name clock_name members} $register_groups {
    dict for {group group_members} $scheduled {
        if {[dict get $group_clock $group] eq $clock_name} { lappend members {*}$group_members }
    }
    if {![llength $members]} continue
    set result -
    if {$clock_name eq "core_clk" && $judged} {
        set result [expr {$insertion_max > $insertion_limit ? "FAIL" : "pass"}]
    }
    table_row $table clock $clock_name $clock_name $members - $result
}
close $table
puts "wrote $table_file"

if {$failures} {
    puts "CLOCK CHECK FAILED at $suffix: $failures failures"
    exit 1
}
if {!$judged} {
    puts "clock report written at $suffix, no limit judged"
    exit 0
}
puts "clock check passed at $suffix"
