# ----------------------------------------------------------------------------
# eco_vt.tcl  Threshold-voltage swaps on the routed database
# ----------------------------------------------------------------------------

# The last timing repair, after the ECO's route of the whole level. It
# changes no wire and moves no cell: each swap exchanges a cell for its
# twin of another threshold voltage, whose layout differs only in the
# implant layer, so the routed database stays routed. Setup misses at SS
# get faster cells (LVT to SLVT), hold misses at FF slower ones (SLVT to
# LVT, LVT to RVT). Every swap is kept only if the swapped cell's pins
# still meet the other check with a margin; otherwise it is undone.
#
# The stage runs once a mode, as the ECO does: eco_vt.tcl in func, then
# eco_vt_shift.tcl in shift on the result, since one session holds one
# mode's constraints. The func session writes the cells that lie on a func
# setup path with less than 30 ps of slack, and the shift session never
# slows them.
#
# Why a stage of its own: in run f7 the ECO's func session read +15.5 ps
# of setup on the extracted routed database, and the route of the whole
# level after its repair left -53.7 ps at sign-off (runs/f7_release.rst).
# Any repair that adds or moves a cell needs another route of the level.

source flow/open.tcl
if {![info exists vt_mode]} { set vt_mode func }
set vt_input    [dict get {func eco_clock.odb shift eco_vt.odb} $vt_mode]
set vt_output   [dict get {func eco_vt.odb shift eco_vt_shift.odb} $vt_mode]
set vt_sdc      constraints/$vt_mode.sdc
set spef_file   $build_dir/eco_vt.spef
set report_dir  $build_dir/reports
set critical_file $report_dir/eco_vt_func_critical.txt
stage_start eco_vt_$vt_mode

# Targets, in ps. The sessions time the extracted database as sign-off
# does (run f7: -53.70 ps of setup and -3.72 ps of hold here and in
# sign-off run s4), so small margins serve.
set setup_target 3.0
set hold_target  3.0
set setup_floor  20.0
set hold_floor   5.0
set critical_slack 30.0

read_physical_views
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach lib [concat [cell_libs $suffix] [macro_libs]] { read_liberty -corner $corner $lib }
}
read_db $build_dir/$vt_input
set block [ord::get_db_block]
file mkdir $report_dir

# ============================================================================
# Extracted parasitics
# ============================================================================

# The shift session holds the scan enable on the registers' SE pins and
# not at the port (flow/shift_enable.tcl).
if {$vt_mode eq "shift"} {
    source flow/shift_enable.tcl
    hold_scan_enable_on_pins
}

# The extracted parasitics come from flow/extract.tcl; both sessions here
# read its file, since a swap changes no wire.
set ::flow_role slow
read_constraints $vt_sdc
set_wire_parasitics
foreach corner {slow fast} { read_spef -corner $corner $spef_file }
set ::clock_tree_built 1
read_constraints $vt_sdc
set_timing_derate -early -cell_delay 0.73 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_check 1.05 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# ============================================================================
# Helpers
# ============================================================================

proc worst_slack {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no [dict get {max setup min hold} $side] path at $corner" }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc report_slack {label} {
    foreach {side corner} {max slow min fast max fast min slow} {
        puts [format "%-8s %-5s %-6s worst slack %8.2f ps" $label $corner \
                  [dict get {max setup min hold} $side] [worst_slack $side $corner]]
    }
}

# Endpoints below a slack, worst first, one path each
proc failing_paths {side corner limit} {
    return [find_timing_paths -path_delay $side -scenes $corner -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
}

# The swappable cells of a path's data part, from the endpoint back to the
# launching register, which is left alone with the clock tree: a register's
# twin changes its clock pin's load and so the tree's latency.
proc sequential_master {name} {
    foreach pattern {SDF* DFF* DHL* DLL* ICG* fake*} {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
proc data_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        if {[sequential_master [[$inst getMaster] getName]]} break
        lappend cells $inst
    }
    return $cells
}

# Endpoint and data cells of each path, read before any swap: a swap
# updates the timing graph, and path objects found before it are stale.
proc path_records {path_ends} {
    return [lmap path_end $path_ends {
        list [get_full_name [$path_end pin]] [data_cells $path_end] [launch_register $path_end]
    }]
}

# The launching register of a path, or "" for a port or a macro. A hold
# path with no cell between two registers (a scan input fed straight from
# the previous register's output) can only be slowed there.
proc launch_register {path_end} {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set master_name [[$inst getMaster] getName]
        if {[sequential_master $master_name]} {
            if {[string match fake* $master_name] || [string match ICG* $master_name]} { return "" }
            return $inst
        }
    }
    return ""
}

# Vt of a master (L, SL or R) and its twin of another Vt, or ""
proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> tag]} { return $tag }
    return ""
}
proc twin {master_name tag} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master_name _ASAP7_75t_$tag twin_name
    set master [[ord::get_db] findMaster $twin_name]
    if {$master eq "NULL"} { return "" }
    return $twin_name
}

# Worst slack over an instance's signal pins, on one side, over both corners
proc inst_slack {inst side} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slack [get_property $pin slack_$side]
        if {$slack eq "" || $slack eq "INF"} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

proc swap_master {inst master_name} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

set swaps {}
proc note_swap {inst from to reason} {
    global swaps
    lappend swaps [list [$inst getName] $from $to $reason]
}

# Cells that this session must not slow: those on a func setup path with
# less than the critical slack (read in the shift session)
set protected [dict create]
if {$vt_mode eq "shift"} {
    set channel [open $critical_file]
    foreach name [split [string trim [read $channel]] "\n"] {
        if {$name ne ""} { dict set protected $name 1 }
    }
    close $channel
}

report_slack before

# ============================================================================
# Setup: faster cells on failing paths (func only)
# ============================================================================

# A failing endpoint's data cells get their SLVT twins one at a time, the
# ones with most hold slack first, until the endpoint meets the target. A
# swap that leaves any pin of the cell under the hold floor is undone.
set setup_rounds 0
if {$vt_mode eq "func"} {
    set tried [dict create]
    for {set round 1} {$round <= 8} {incr round} {
        set ends [path_records [failing_paths max slow $setup_target]]
        if {![llength $ends]} break
        incr setup_rounds
        set changed 0
        foreach record $ends {
            lassign $record endpoint cells launch
            set candidates {}
            foreach inst $cells {
                set name [$inst getName]
                if {[dict exists $tried $name]} continue
                set master_name [[$inst getMaster] getName]
                if {[vt_of $master_name] ne "L"} continue
                set faster [twin $master_name SL]
                if {$faster eq ""} continue
                lappend candidates [list $inst [inst_slack $inst min] $master_name $faster]
            }
            foreach candidate [lsort -real -decreasing -index 1 $candidates] {
                lassign $candidate inst hold master_name faster
                set slack [get_property [get_pins $endpoint] slack_max]
                if {$slack >= $setup_target} break
                dict set tried [$inst getName] 1
                if {$hold < $hold_floor} continue
                swap_master $inst $faster
                if {[inst_slack $inst min] < $hold_floor} {
                    swap_master $inst $master_name
                    continue
                }
                note_swap $inst $master_name $faster "setup $endpoint"
                incr changed
            }
        }
        puts [format "setup round %d: %d endpoints under %.1f ps, %d cells swapped, worst %.2f ps" \
                  $round [llength $ends] $setup_target $changed [worst_slack max slow]]
        if {!$changed} break
    }
}

# ============================================================================
# Hold: slower cells on failing paths
# ============================================================================

# A failing endpoint's data cells, the ones with most setup slack first,
# get a slower twin (SLVT to LVT, LVT to RVT), until the endpoint meets the
# target. A swap that leaves any pin of the cell under the setup floor is
# undone; the shift session leaves the func-critical cells alone.
for {set round 1} {$round <= 8} {incr round} {
    set ends [path_records [failing_paths min fast $hold_target]]
    if {![llength $ends]} break
    set changed 0
    foreach record $ends {
        lassign $record endpoint cells launch
        set candidates {}
        foreach inst $cells {
            if {[dict exists $protected [$inst getName]]} continue
            set master_name [[$inst getMaster] getName]
            set tag [vt_of $master_name]
            if {$tag ni {SL L}} continue
            set slower [twin $master_name [dict get {SL L L R} $tag]]
            if {$slower eq ""} continue
            lappend candidates [list $inst [inst_slack $inst max] $master_name $slower]
        }
        set candidates [lsort -real -decreasing -index 1 $candidates]
        # The launching register comes last, after every cell of the path
        if {$launch ne "" && ![dict exists $protected [$launch getName]]} {
            set master_name [[$launch getMaster] getName]
            set tag [vt_of $master_name]
            if {$tag in {SL L}} {
                set slower [twin $master_name [dict get {SL L L R} $tag]]
                if {$slower ne ""} {
                    lappend candidates [list $launch [inst_slack $launch max] $master_name $slower]
                }
            }
        }
        foreach candidate $candidates {
            lassign $candidate inst setup master_name slower
            set slack [get_property [get_pins $endpoint] slack_min]
            if {$slack >= $hold_target} break
            if {$setup < $setup_floor} continue
            swap_master $inst $slower
            if {[inst_slack $inst max] < $setup_floor} {
                swap_master $inst $master_name
                continue
            }
            note_swap $inst $master_name $slower "hold $endpoint"
            incr changed
        }
    }
    puts [format "hold round %d: %d endpoints under %.1f ps, %d cells swapped, worst %.2f ps" \
              $round [llength $ends] $hold_target $changed [worst_slack min fast]]
    if {!$changed} break
}

report_slack after
foreach {side corner} {max slow min fast} {
    foreach path_end [failing_paths $side $corner 0.0] {
        puts [format "unmet %s %s %.2f ps at %s" [dict get {max setup min hold} $side] $corner \
                  [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
    }
}

# ============================================================================
# Records
# ============================================================================

set channel [open $report_dir/eco_vt_${vt_mode}_swaps.txt w]
puts $channel "# instance from to reason (written by flow/eco_vt.tcl)"
foreach swap $swaps { puts $channel [join $swap " "] }
close $channel
puts "cells swapped [llength $swaps]"

# The func-critical cells, for the shift session
if {$vt_mode eq "func"} {
    set critical {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[vt_of [[$inst getMaster] getName]] eq ""} continue
        if {[inst_slack $inst max] < $critical_slack} { lappend critical [$inst getName] }
    }
    set channel [open $critical_file w]
    puts $channel [join $critical "\n"]
    close $channel
    puts "func-critical cells [llength $critical] (setup slack under $critical_slack ps)"
}

stage_end $vt_output
