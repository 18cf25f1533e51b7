# ----------------------------------------------------------------------------
# eco_clock.tcl  Clock balance by threshold-voltage swaps on the routed tree
# ----------------------------------------------------------------------------

# The clock stage balances the tree on a placement estimate, which the
# routed tree of run f7 missed by -29 to +41 ps a register, in offsets
# shared by whole gated trees; its registers spread over 101.3 ps at SS
# against the 80 ps skew limit (runs/k4_routed_clock.rst). The route of the
# whole level in the ECO reproduced that spread within 1 ps (101.5 ps before
# it, 101.3 ps after it), so the routed tree can be balanced in place.
#
# Clock buffers of a subtree whose registers all come early get their
# slower twin (SLVT to LVT, LVT to RVT), from the largest subtree down, which
# delays every register below them and changes no wire and moves no cell.
# A swap is kept only if no register below it comes later than the latest
# register of the tree, no clock pin that it drives has more than the slew
# limit at SS, and every macro clock pin below it (a join hung on a tap of
# the register tree) stays within the margin of its intended latency, or
# comes no further from it. Scheduled macro joins that come early are
# slowed the same way, within their window.
#
# One corner, SS, as the clock check measures; the FF figures follow from
# the same buffers and are checked by scripts/check_clocks.tcl.

source flow/open.tcl
source flow/clock_schedule.tcl
stage_start eco_clock

set skew_goal       75.0
set slew_limit      60.0
set schedule_margin 10.0
set spef_file       $build_dir/eco_vt.spef

read_physical_views
read_timing_views slow
read_db $build_dir/eco_shift.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
# The extracted parasitics come from flow/extract.tcl, in a session of its
# own that writes no database; no stage after the ECO changes a wire.
read_spef $spef_file

# ============================================================================
# Tree
# ============================================================================

# Every buffer and clock gate of the core_clk tree with the register clock
# pins and macro clock pins below it
set nodes {}
set node_registers [dict create]
set node_macros [dict create]
proc walk {net ancestors} {
    global nodes node_registers node_macros
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
            set out [$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
            if {[$out getNet] eq "NULL"} continue
            set name [$inst getName]
            lappend nodes $inst
            dict set node_registers $name {}
            dict set node_macros $name {}
            walk [$out getNet] [concat $ancestors [list $name]]
        } elseif {[[$inst getMaster] isBlock]} {
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            foreach ancestor $ancestors { dict lappend node_macros $ancestor $pin }
        } else {
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            foreach ancestor $ancestors { dict lappend node_registers $ancestor $pin }
        }
    }
}
walk [[$block findBTerm core_clk] getNet] {}

# How far the macro clock pins lie outside their groups' windows (the
# schedule margin around the intended latency at SS), worst pin, in ps; 0
# when every pin is inside
proc schedule_error {pins} {
    global schedule_margin
    set worst 0.0
    foreach pin $pins {
        set group [schedule_group_of [get_full_name $pin]]
        if {$group eq ""} continue
        foreach entry [schedule_groups] {
            if {[dict get $entry name] ne $group} continue
            set intended [dict get $entry SS]
        }
        set latency [clock_pin_latency $pin]
        set worst [expr {max($worst, abs($latency - $intended) - $schedule_margin)}]
    }
    return $worst
}

proc latencies {pins} {
    return [lmap pin $pins { clock_pin_latency $pin }]
}

proc register_range {} {
    global macro_names
    set values {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[[[$pin instance] cell] name] in $macro_names} continue
        lappend values [clock_pin_latency $pin]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Worst slew at the clock pins that a buffer drives
proc load_slew {inst} {
    set out [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set worst 0.0
    foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> tag]} { return $tag }
    return ""
}
proc slower_twin {master_name} {
    set tag [vt_of $master_name]
    if {$tag ni {SL L}} { return "" }
    regsub {_ASAP7_75t_(SL|L)$} $master_name _ASAP7_75t_[dict get {SL L L R} $tag] twin_name
    if {[[ord::get_db] findMaster $twin_name] eq "NULL"} { return "" }
    return $twin_name
}
proc swap_master {inst master_name} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

set swaps {}

# ============================================================================
# Register subtrees
# ============================================================================

lassign [register_range] low high
set lower [expr {$high - $skew_goal}]
puts [format "core_clk registers %.1f to %.1f ps at SS, skew %.1f ps; goal %.1f to %.1f ps" \
          $low $high [expr {$high - $low}] $lower $high]

# Largest subtree first, so that one swap serves as many registers as it can
set order [lsort -integer -decreasing -index 1 [lmap inst $nodes {
    list $inst [llength [dict get $node_registers [$inst getName]]]
}]]
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach entry $order {
        set inst [lindex $entry 0]
        set name [$inst getName]
        set pins [dict get $node_registers $name]
        if {![llength $pins]} continue
        set master_name [[$inst getMaster] getName]
        set slower [slower_twin $master_name]
        if {$slower eq ""} continue
        set values [latencies $pins]
        if {[tcl::mathfunc::min {*}$values] >= $lower} continue
        if {[load_slew $inst] > $slew_limit} continue
        set macros [dict get $node_macros $name]
        set macro_error [schedule_error $macros]
        swap_master $inst $slower
        set values [latencies $pins]
        if {[tcl::mathfunc::max {*}$values] > $high || [load_slew $inst] > $slew_limit
            || [schedule_error $macros] > max($macro_error, 0.0)} {
            swap_master $inst $master_name
            continue
        }
        lappend swaps [list $name $master_name $slower "registers [llength $pins]"]
        incr changed
    }
    lassign [register_range] new_low new_high
    puts [format "balance round %d: %d buffers slowed, registers %.1f to %.1f ps, skew %.1f ps" \
              $round $changed $new_low $new_high [expr {$new_high - $new_low}]]
    if {!$changed} break
}

# ============================================================================
# Scheduled macro joins
# ============================================================================

# The buffer that drives a scheduled group's clock pins is slowed while the
# pins come more than the margin before their intended latency and stay
# within the margin of it after.
set suffix SS
foreach group [schedule_groups] {
    if {[dict get $group clock] ne "core_clk"} continue
    set intended [dict get $group $suffix]
    set drivers [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            if {[schedule_group_of $pin_name] ne [dict get $group name]} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            dict lappend drivers [[$driver getInst] getName] [sta::find_pin $pin_name]
        }
    }
    dict for {driver_name pins} $drivers {
        set inst [$block findInst $driver_name]
        for {set step 0} {$step < 2} {incr step} {
            set values [latencies $pins]
            if {[tcl::mathfunc::min {*}$values] >= $intended - $schedule_margin} break
            set master_name [[$inst getMaster] getName]
            set slower [slower_twin $master_name]
            if {$slower eq ""} break
            swap_master $inst $slower
            set values [latencies $pins]
            if {[tcl::mathfunc::max {*}$values] > $intended + $schedule_margin || [load_slew $inst] > $slew_limit} {
                swap_master $inst $master_name
                break
            }
            lappend swaps [list $driver_name $master_name $slower "group [dict get $group name]"]
        }
        set values [latencies $pins]
        puts [format "join %-28s group %-10s %.1f to %.1f ps, intended %.1f ps" $driver_name \
                  [dict get $group name] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $intended]
    }
}

# ============================================================================
# Records
# ============================================================================

lassign [register_range] low high
puts [format "balanced core_clk registers %.1f to %.1f ps at SS, skew %.1f ps, clock buffers slowed %d" \
          $low $high [expr {$high - $low}] [llength $swaps]]
file mkdir $build_dir/reports
set channel [open $build_dir/reports/eco_clock_swaps.txt w]
puts $channel "# instance from to reason (written by flow/eco_clock.tcl)"
foreach swap $swaps { puts $channel [join $swap " "] }
close $channel

stage_end eco_clock.odb
