# ----------------------------------------------------------------------------
# eco_clock_nets.tcl  Buffers and taps on over-long routed clock nets
# ----------------------------------------------------------------------------

# Three kinds of clock net are mended at their cause, on the routed and
# swapped database:
#   - a clock net whose wire alone delays its far buffer loads by more than
#     the wire limit at FF gets a buffer at the centroid of those loads
#   - a register clock pin over the slew limit at SS gets a buffer on the
#     way from its driver
#   - a scheduled macro pin out of its window at SS, behind a tap whose load
#     slew is over the limit, gets a larger tap
# Each new or resized cell is chosen by the change it makes to the latency of
# the sinks below it on the placement estimate, so that the rest of the tree
# keeps the latency that the routed database had. A database with none of
# the three passes through unchanged but for its supplies.
#
# get_property reads a pin's arrival over both corners of the session, so
# the late arrival is the one at SS and the early one at FF. Each is turned
# into its corner's latency by the derate of its side.
#
# The stage reads eco_vt_shift.odb with its own extraction, eco_nets.spef,
# made by flow/extract.tcl in a session that writes no database, and writes
# eco_clock_nets.odb for fill. It was first run as probe e4 on run f15's
# database (runs/e4_clock_nets.rst).

source flow/open.tcl
source flow/clock_schedule.tcl
stage_start eco_clock_nets

set wire_limit        60.0
set slew_limit        60.0
set schedule_window   15.0
set cluster_goal      -10.0
set cluster_band      {-12.0 -7.0}
set cluster_slow_rise 2.0
set spef_file         $build_dir/eco_nets.spef

read_physical_views
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [concat [cell_libs $suffix] [macro_libs]] { read_liberty -corner $corner $lib }
}
read_db $build_dir/eco_vt_shift.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set ::flow_role slow
read_constraints constraints/func.sdc
set_wire_parasitics
foreach corner {slow fast} { read_spef -corner $corner $spef_file }

# ============================================================================
# Helpers
# ============================================================================

proc pin_of {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {pin corner} {
    if {$corner eq "slow"} { return [expr {[get_property $pin arrival_max_rise] / 1.05}] }
    return [expr {[get_property $pin arrival_min_rise] / 0.95}]
}

# Slew at SS
proc slew {pin} {
    return [get_property $pin slew_max]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_iterm {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Register and macro clock pins below a clock net
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name] || [string match ICG* $master_name] || [string match CKINV* $master_name]} {
            set out [output_iterm $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend sinks {*}[sinks_below [$out getNet]] }
        } else {
            lappend sinks [pin_of $iterm]
        }
    }
    return $sinks
}

proc mean_latency {pins corner} {
    return [mean [lmap pin $pins { arrival $pin $corner }]]
}

# Mean of the cell centres of the pins, in um
proc centroid {iterms} {
    global units
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {[mean $xs] / $units}] [expr {[mean $ys] / $units}]]
}

proc vt_tag {master_name} {
    regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> tag
    return $tag
}

# A buffer at a location in um driving the given loads of a clock net. The
# new net takes the rule and signal type of the clock net. The cell is made
# in the database, since insert_buffer with one load stopped on an
# inconsistent parasitics state (EST-0104) after the estimate.
proc new_buffer {net loads location master_name buffer_name net_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $buffer_name]
    set new_net [odb::dbNet_create $block $net_name]
    $new_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    place_at $inst {*}$location
    return $inst
}

# Cell centred on a point in um
proc place_at {inst x y} {
    global units
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] [expr {round($y * $units - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

proc swap {inst master_name} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

# ============================================================================
# Findings on the extracted database
# ============================================================================

# Every clock net with the wire delay from its driver to each input pin
set long_nets {}
set slow_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_pin [pin_of $driver]
    if {[get_property $driver_pin arrival_max_rise] eq ""} continue
    set far {}
    set over {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [pin_of $iterm]
        set lag [expr {[arrival $pin fast] - [arrival $driver_pin fast]}]
        set master_name [[[$iterm getInst] getMaster] getName]
        if {$lag > $wire_limit && [string match BUF* $master_name]} { lappend far $iterm }
        if {[[$iterm getInst] isBlock] || [string match BUF* $master_name] || [string match CKINV* $master_name]} continue
        if {[slew $pin] > $slew_limit} { lappend over $iterm }
    }
    if {[llength $far]} { lappend long_nets [list $net $far] }
    if {[llength $over]} { lappend slow_pins [list $net $over] }
}

# Scheduled macro pins out of their window at SS, behind a weak tap: the
# first buffer up the clock path whose load slew is over the limit
set late_taps {}
foreach group [schedule_groups] {
    set intended [dict get $group SS]
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            if {[schedule_group_of $pin_name] ne [dict get $group name]} continue
            if {[arrival [pin_of $iterm] slow] <= $intended + $schedule_window} continue
            set net [$iterm getNet]
            while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
                set input [[[$net getFirstOutput] getInst] findITerm A]
                if {$input eq "NULL"} break
                set upstream [[$input getNet] getFirstOutput]
                if {$upstream ne "NULL" && [slew [pin_of $input]] > $slew_limit} {
                    if {[lsearch -index 0 $late_taps [$upstream getInst]] < 0} {
                        lappend late_taps [list [$upstream getInst] $pin_name $group]
                    }
                    break
                }
                set net [$input getNet]
            }
        }
    }
}

puts "long clock nets [llength $long_nets], clock pins over the slew limit [llength $slow_pins], late taps [llength $late_taps]"
foreach entry $long_nets {
    lassign $entry net far
    puts [format "  long net %s, %d far buffer loads" [$net getName] [llength $far]]
}
foreach entry $slow_pins {
    lassign $entry net over
    puts [format "  slew %s: %s" [$net getName] [join [lmap iterm $over { get_full_name [pin_of $iterm] }] " "]]
}
foreach entry $late_taps {
    lassign $entry tap pin_name
    puts [format "  late %s behind %s (%s)" $pin_name [$tap getName] [[$tap getMaster] getName]]
}

# Figures at SS and FF of the sinks that each change reaches
proc figures {pins} {
    return [list [mean_latency $pins slow] [mean_latency $pins fast]]
}

set plans {}
foreach entry $long_nets {
    lassign $entry net far
    set pins {}
    foreach iterm $far { lappend pins {*}[sinks_below [[output_iterm [$iterm getInst]] getNet]] }
    lappend plans [list cluster $net $far $pins [figures $pins]]
}
foreach entry $slow_pins {
    lassign $entry net over
    set pins [lmap iterm $over { pin_of $iterm }]
    lappend plans [list pin $net $over $pins [figures $pins]]
}
foreach entry $late_taps {
    lassign $entry tap pin_name group
    set pins [list [sta::find_pin $pin_name]]
    lappend plans [list tap [[output_iterm $tap] getNet] [list $tap $group] $pins [figures $pins]]
}

# ============================================================================
# Changes on the placement estimate
# ============================================================================

# Wires are estimated from here on, so each change is judged by the shift it
# makes on the estimate, added to the extracted figure.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
estimate_parasitics -placement

proc shifts {pins base} {
    return [lmap value [figures $pins] before $base { expr {$value - $before} }]
}

proc tap_loads {net} {
    return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; pin_of $iterm }]
}

proc worst_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { slew $pin }]]
}

set changed_cells {}
set touched_nets {}
set counter 0
set report {}
foreach plan $plans {
    lassign $plan kind net items pins extracted
    set estimate [figures $pins]
    incr counter
    switch $kind {
        cluster {
            # One buffer drives the far loads from their centroid. The size
            # and Vt are those whose shift at FF lands nearest the goal
            # inside the band: the port skew needs 7 ps, and more than 12 ps
            # eats the hold margin of paths out of the cluster (run f15).
            # The cluster holds the latest registers at SS, 5.5 ps inside
            # the skew limit there, so it may come no more than 2 ps later.
            set buffer_name clkbuf_eco_${counter}_[$net getName]
            set new_net clknet_eco_${counter}_[$net getName]
            set load_pins [lmap iterm $items { pin_of $iterm }]
            set inst [new_buffer $net $items [centroid $items] BUFx16f_ASAP7_75t_SL $buffer_name $new_net]
            set best {}
            foreach size {BUFx16f BUFx12f BUFx10} {
                foreach tag {SL L R} {
                    set master_name ${size}_ASAP7_75t_$tag
                    if {[[ord::get_db] findMaster $master_name] eq "NULL"} continue
                    swap $inst $master_name
                    estimate_parasitics -placement
                    lassign [shifts $pins $estimate] shift_slow shift_fast
                    set load_slew [worst_slew $load_pins]
                    puts [format "  %-24s shift SS %6.1f FF %6.1f ps, load slew SS %5.1f ps" $master_name $shift_slow $shift_fast $load_slew]
                    if {$shift_fast < [lindex $cluster_band 0] || $shift_fast > [lindex $cluster_band 1] || $load_slew > $slew_limit} continue
                    if {$shift_slow > $cluster_slow_rise} continue
                    set distance [expr {abs($shift_fast - $cluster_goal)}]
                    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $master_name $distance] }
                }
            }
            if {![llength $best]} { error "no buffer moves the far loads of [$net getName] into the band $cluster_band" }
            swap $inst [lindex $best 0]
            lappend changed_cells $inst
            lappend touched_nets [$net getName] $new_net
        }
        pin {
            # One buffer on the way from the driver to the far pins, at the
            # place and size whose latency change at FF is smallest with the
            # pins well under the slew limit. A buffer at the pins themselves
            # made them 14 ps later at FF on the estimate.
            set buffer_name clkbuf_eco_${counter}_[$net getName]
            set new_net clknet_eco_${counter}_[$net getName]
            lassign [centroid $items] far_x far_y
            lassign [centroid [list [$net getFirstOutput]]] near_x near_y
            set inst [new_buffer $net $items [list $far_x $far_y] BUFx4f_ASAP7_75t_SL $buffer_name $new_net]
            set best {}
            foreach fraction {0.33 0.67 1.0} {
                set x [expr {$near_x + $fraction * ($far_x - $near_x)}]
                set y [expr {$near_y + $fraction * ($far_y - $near_y)}]
                foreach master_name {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {
                    swap $inst $master_name
                    place_at $inst $x $y
                    estimate_parasitics -placement
                    lassign [shifts $pins $estimate] shift_slow shift_fast
                    set pin_slew [worst_slew $pins]
                    puts [format "  %-24s at %6.2f %6.2f um shift SS %6.1f FF %6.1f ps, pin slew SS %5.1f ps" \
                              $master_name $x $y $shift_slow $shift_fast $pin_slew]
                    if {$pin_slew > 0.8 * $slew_limit} continue
                    if {![llength $best] || abs($shift_fast) < [lindex $best 0]} {
                        set best [list [expr {abs($shift_fast)}] $master_name $x $y]
                    }
                }
            }
            if {![llength $best]} { error "no buffer brings [$net getName] under the slew limit" }
            lassign $best - master_name x y
            swap $inst $master_name
            place_at $inst $x $y
            lappend changed_cells $inst
            lappend touched_nets [$net getName] $new_net
        }
        tap {
            # The smallest larger tap of the same Vt whose load slew meets
            # the limit and whose late pin lands 3 ps inside its window at
            # SS and at FF
            lassign $items tap group
            set tag [vt_tag [[$tap getMaster] getName]]
            set join_input [tap_loads [[$tap findITerm Y] getNet]]
            set chosen ""
            foreach size {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8} {
                set master_name ${size}_ASAP7_75t_$tag
                if {[[ord::get_db] findMaster $master_name] eq "NULL"} continue
                swap $tap $master_name
                estimate_parasitics -placement
                lassign [shifts $pins $estimate] shift_slow shift_fast
                set slow_value [expr {[lindex $extracted 0] + $shift_slow}]
                set fast_value [expr {[lindex $extracted 1] + $shift_fast}]
                set load_slew [worst_slew $join_input]
                puts [format "  %-24s pin SS %6.1f FF %6.1f ps (intended %s, %s), load slew SS %5.1f ps" \
                          $master_name $slow_value $fast_value [dict get $group SS] [dict get $group FF] $load_slew]
                if {abs($slow_value - [dict get $group SS]) > $schedule_window - 3.0} continue
                if {abs($fast_value - [dict get $group FF]) > $schedule_window - 3.0} continue
                if {$load_slew > $slew_limit} continue
                set chosen $master_name
                break
            }
            if {$chosen eq ""} { error "no tap size brings [$tap getName] into its window" }
            swap $tap $chosen
            $tap setPlacementStatus PLACED
            lappend changed_cells $tap
            lappend touched_nets [[[$tap findITerm A] getNet] getName] [$net getName]
        }
    }
    estimate_parasitics -placement
    lappend report [format "%-8s %-40s %-24s sinks %4d  extracted SS %6.1f FF %6.1f ps  estimated shift SS %6.1f FF %6.1f ps" \
                        $kind [$net getName] [[[lindex $changed_cells end] getMaster] getName] [llength $pins] \
                        {*}$extracted {*}[shifts $pins $estimate]]
}
puts "changes"
foreach line $report { puts "  $line" }

# ============================================================================
# Legalization and route
# ============================================================================

# Only the new and resized cells move; every other cell stays locked.
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $changed_cells {
    lassign [$inst getLocation] x y
    puts [format "  placed %-52s %-24s at %7.2f %7.2f um" [$inst getName] [[$inst getMaster] getName] \
              [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# The touched nets and every net of a moved cell lose their wires.
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets unrouted [llength $touched_nets]: [join $touched_nets { }]"
global_route -end_incremental
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter 64 -output_drc $build_dir/reports/eco_clock_nets_drc.rpt -verbose 1
connect_supplies

stage_end eco_clock_nets.odb
