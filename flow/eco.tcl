# ----------------------------------------------------------------------------
# eco.tcl  Incremental timing and slew repair on the routed database
# ----------------------------------------------------------------------------

# The stage runs once a mode: eco.tcl in func on the routed database, then
# eco_shift.tcl (which sets eco_mode) in shift on the result, since one
# session holds one mode's constraints. The func session repairs, legalizes
# and updates the guides of the nets that it changed; the shift session
# does the same and then routes the whole level again on the guides, once
# for both modes.
#
# Why the whole level: on the routed databases of runs f3 and f4, detailed
# routing with only the changed nets' wires removed took every net through
# track assignment and its first pass again, with the old wires of the
# unchanged nets still in place, and reported 694,491 markers at 30% of the
# first pass against 3,853 in the stage's own first route (runs/f4_release.rst).
# Removing every signal wire and keeping the guides is the same work as the
# first route, without the old wires in the way.

source flow/open.tcl
if {![info exists eco_mode]} { set eco_mode func }
set eco_input  [dict get {func routed.odb shift eco.odb} $eco_mode]
set eco_output [dict get {func eco.odb shift eco_shift.odb} $eco_mode]
set eco_sdc    constraints/$eco_mode.sdc
stage_start eco_$eco_mode
# In mode shift the scan enable is held on the registers' SE pins and not
# at the port, so that the gated registers are timed (flow/shift_enable.tcl).
if {$eco_mode eq "shift"} {
    source flow/shift_enable.tcl
    hold_scan_enable_on_pins
}

read_physical_views
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [concat [cell_libs $suffix] [macro_libs]] { read_liberty -corner $corner $lib }
}
read_db $build_dir/$eco_input
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Extracted parasitics
# ============================================================================

set ::flow_role slow
read_constraints $eco_sdc
set_wire_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_${eco_mode}.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco_${eco_mode}.spef }
set ::clock_tree_built 1
read_constraints $eco_sdc
set_timing_derate -early -cell_delay 0.73 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_check 1.05 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

proc corner_slack {label} {
    set worst {}
    foreach corner {slow fast} {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e9}]
            puts [format "%-10s %-5s %-6s worst slack %8.1f ps" $label $corner [dict get {max setup min hold} $side] $slack]
            lappend worst $slack
        }
    }
    return [tcl::mathfunc::min {*}$worst]
}

proc electrical_violations {} {
    set count 0
    # The fanout count is left out: sta::max_fanout_violation_count stopped
    # the session with a segmentation fault on the routed database (run f3).
    # Fanout is judged at sign-off.
    foreach kind {slew capacitance} {
        incr count [sta::max_${kind}_violation_count]
    }
    return $count
}

set worst [corner_slack routed]
# Slew, capacitance and fanout are repaired in func; shift judges hold only.
set electrical [expr {$eco_mode eq "func" ? [electrical_violations] : 0}]
puts "electrical violations $electrical"
# Signal nets with two or more pins and no wire: nets that the func session
# changed, left for the shift session's route.
proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

# Every signal wire is removed and the level is routed again on its guides.
proc route_level {block report_dir} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "signal wires removed $removed, routing again on the guides"
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -droute_end_iter 64 \
        -output_drc $report_dir/eco_route_drc.rpt -verbose 1
    connect_supplies
}

if {$worst >= 0 && $electrical == 0} {
    puts "nothing to repair"
    if {$eco_mode eq "shift" && [unrouted_nets $block] > 0} {
        puts "unrouted nets [unrouted_nets $block] from the func session"
        route_level $block $report_dir
    }
    stage_end $eco_output
    exit
}

# ============================================================================
# Repair
# ============================================================================

# The placement and the pins of every net are noted, so that only the nets
# that the repair touches lose their wires.
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# Margins: the shift session routes every net again, which moves each
# path's slack by a few picoseconds, so the repair aims above zero. The new
# wires also moved slew: in run f6 five pins that the func session left
# under the limit came out up to 8.7% over it at sign-off, hence the slew
# margin of 20%. On the
# routed database of run f4 (trial e3), a setup margin of 15 ps cost 24
# resized cells (a margin of 5 ps, 26) and a hold margin of 10 ps cost 3,441
# hold buffers (5 ps, 1,266), about 1% of cell area.
global_route -start_incremental
set_dont_use $repair_dont_use
if {$eco_mode eq "func"} {
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin 15 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
}
set before_hold [dict create]
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} { $inst rename hold_${eco_mode}_[$inst getName] }
}

# New and resized cells are legalized around the locked ones.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        lappend changed_cells $inst
        continue
    }
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend changed_cells $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed, or that reach a changed cell, are routed again.
set changed_names [dict create]
foreach inst $changed_cells { dict set changed_names [$inst getName] 1 }
set reroute 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_names [[$iterm getInst] getName]]} { set touched 1; break }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr reroute
    }
}
puts "nets unrouted $reroute, cells added or resized [llength $changed_cells]"
global_route -end_incremental
connect_supplies

if {$eco_mode eq "shift"} {
    route_level $block $report_dir
}
stage_end $eco_output
