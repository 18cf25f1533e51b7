# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold margin at FF on the routed database, for the chip level
# ----------------------------------------------------------------------------

# The block is timed alone at sign-off. Timed flat in the chip, with the
# chip's clock tree and parasitics around it, a block's hold paths come out a
# few picoseconds worse (4 to 6 ps on ASAP7 blocks in the signoff tool's
# notes on closing), so the block keeps a hold margin at FF above zero. This
# stage repairs hold at FF to the margin below, in mode func, on the routed
# database after the clock-net ECO.
#
# The session loads the FF corner alone, with the sign-off constraints and
# their FF derates, and the parasitics of eco_clock_nets.odb from
# eco_hold.spef (written by flow/extract.tcl in a session of its own, since a
# database written after extract_parasitics streams without the router's
# patches). With one corner loaded the SRAM checks and derates are those of
# FF, as at sign-off; the flow's two-corner sessions read them at SS.
#
# The paths that it repairs are register to register inside the block: in
# run f17 (sign-off run s16), 175 endpoints under 10 ps at FF, 137 of them
# in the delay pipe, 25 at the stage 7 registers (pipe_s7), 4 at the flit
# output registers, and 9 in the message FIFO, register port, context
# store, GCC framer and PM/TCM builder; each had 190 ps or more of setup
# slack at SS. Each of the 172 endpoints under 10 ps at FF in mode shift
# was one of these, so func alone is repaired; sign-off judges both modes.
#
# Only the new buffers move: every other cell is locked through legalization,
# and only the nets of the new buffers and of the pins that they split lose
# their wires and are routed again.

source flow/open.tcl
stage_start eco_hold

set hold_margin 10.0
set spef_file   $build_dir/eco_hold.spef

read_physical_views
read_timing_views fast
read_db $build_dir/eco_clock_nets.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

set_wire_parasitics
read_spef $spef_file
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Hold endpoints at FF under a bound, and the worst slack, in ps
proc hold_figures {label} {
    global hold_margin
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max [expr {$hold_margin * 2}] -sort_by_slack]
    set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    set under_margin 0
    set under_zero 0
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < $hold_margin} { incr under_margin }
        if {$slack < 0} { incr under_zero }
    }
    puts [format "%-8s FF hold worst %s ps, endpoints under %.1f ps %d, under 0 ps %d" \
              $label [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] $hold_margin $under_margin $under_zero]
    set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $setup]} {
        puts [format "%-8s FF setup worst %.1f ps" $label [sta::time_sta_ui [[lindex $setup 0] slack]]]
    }
    return $under_margin
}

set before_count [hold_figures routed]

# ============================================================================
# Repair
# ============================================================================

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
set before_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental
set_dont_use $repair_dont_use
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
# The new nets on the resizer's estimate, the others on the extraction;
# sign-off times the routed result.
hold_figures repair

# New cells must be buffers, and are named hold_eco_* for the hold-buffer
# check; a resized cell would have to move, which this stage does not allow.
set new_cells {}
set new_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]} {
        if {[dict get $before_cells $name] ne [[$inst getMaster] getName]} {
            error "repair resized $name from [dict get $before_cells $name] to [[$inst getMaster] getName]"
        }
        continue
    }
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} { error "repair added $name, a [$master getName]" }
    $inst rename hold_eco_$name
    lappend new_cells $inst
    set new_area [expr {$new_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
puts [format "hold eco buffers %d, area %.1f um2" [llength $new_cells] $new_area]

# ============================================================================
# Legalization and route
# ============================================================================

detailed_placement
check_placement -verbose
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set moved 0
foreach inst $locked {
    if {[$inst getPlacementStatus] ne "PLACED"} { incr moved }
}
if {$moved} { error "$moved locked cells changed status" }

# The nets whose pins changed lose their wires and are routed again.
set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        lappend touched_nets $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "nets unrouted [llength $touched_nets]"
global_route -end_incremental
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter 64 -output_drc $report_dir/eco_hold_drc.rpt -verbose 1
connect_supplies

stage_end eco_hold.odb
