# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database, one corner a session
# ----------------------------------------------------------------------------

# VIEW_CORNER (slow, typical or fast) picks the corner of the Liberty model
# and the SPEF. With several corners loaded, the fast model would get the
# slow clock-to-output, so make runs this script once a corner and mode.
# VIEW_MODE=shift writes the shift mode's model (ohp_slice_shift_SS.lib) and
# its SDC (ohp_slice_shift_SS.sdc). It reads the SPEF of the func session.

source flow/open.tcl
source flow/ideal_drivers.tcl
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func shift}} { error "VIEW_MODE $mode is not func or shift" }
set suffix [dict get $corner_suffix $corner]
stage_start views_${mode}_$suffix

read_physical_views
read_timing_views $corner
read_db $build_dir/final/ohp_slice.odb
set view_dir $build_dir/views
file mkdir $view_dir

# In mode shift the scan enable is held on the registers' SE pins while the
# model is written (flow/shift_enable.tcl), so that the clock gates pass the
# clock, as sign-off times them. Held at the port, OpenSTA passes no edge
# through the gates and the gated registers go untimed: on probe e5's
# database the shift models then had no arc on the flit outputs, and the
# port budgets of constraints/interfaces.sdc, which follow the registers'
# mean clock arrival, took another reference register, so that the SDC view
# read back gave +5.5 ps of hold at SS where sign-off reads +14.3 ps. The
# SDC view then holds the enable on the port again, as constraints/shift.sdc
# does.
if {$mode eq "shift"} {
    source flow/shift_enable.tcl
    hold_scan_enable_on_pins
}

# ============================================================================
# Views that repeat byte for byte
# ============================================================================

# write_spef stamps the SPEF header with the time of writing (*DATE). The
# date is cleared, so that a rebuild from the same database gives the same
# bytes; only the header's first *DATE line is touched.
proc clear_spef_date {spef_file} {
    set source [open $spef_file r]
    set scratch [open $spef_file.date w]
    fconfigure $source -translation binary
    fconfigure $scratch -translation binary
    set cleared 0
    for {set line_number 0} {$line_number < 20 && [gets $source line] >= 0} {incr line_number} {
        if {!$cleared && [regexp {^\*DATE } $line]} {
            set line {*DATE ""}
            set cleared 1
        }
        puts $scratch $line
    }
    if {!$cleared} {
        close $source
        close $scratch
        file delete $spef_file.date
        error "no *DATE line in the header of $spef_file"
    }
    fcopy $source $scratch
    close $source
    close $scratch
    file rename -force $spef_file.date $spef_file
}

# write_sdc gives the per-library-cell derates (the SRAM masters' lines of
# constraints/derates.sdc) in an order that changes from one session to the
# next. The run of those lines is sorted by library cell, each cell's lines
# in the order written (lsort is stable), so that the view repeats byte for
# byte; the derates themselves are unchanged.
proc sort_lib_cell_derates {sdc_file} {
    set channel [open $sdc_file r]
    set lines [split [read $channel] \n]
    close $channel
    set pattern {^set_timing_derate .*\[get_lib_cells \{(\S+)\}\]$}
    set first -1
    set last -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {[regexp $pattern [lindex $lines $index]]} {
            if {$first < 0} { set first $index }
            if {$last >= 0 && $last != $index - 1} {
                error "the library cell derates of $sdc_file are not one run of lines"
            }
            set last $index
        }
    }
    if {$first < 0} { error "no library cell derate in $sdc_file" }
    set keyed [lmap line [lrange $lines $first $last] {
        regexp $pattern $line -> lib_cell
        list $lib_cell $line
    }]
    set sorted [lmap pair [lsort -index 0 $keyed] { lindex $pair 1 }]
    set lines [lreplace $lines $first $last {*}$sorted]
    set channel [open $sdc_file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "views: [llength $sorted] library cell derate lines of [file tail $sdc_file] in library cell order"
}

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, used at every corner.
set spef_file $view_dir/ohp_slice_$suffix.spef
if {$mode eq "func"} {
    read_constraints_ideal constraints/$mode.sdc
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    clear_spef_date $spef_file
}
read_spef $spef_file

# With the tree built, the port budgets move to the mean clock arrival. The
# model is written first, with ideal input drivers (flow/ideal_drivers.tcl):
# write_timing_model would count the SDC's driving cell into every arc, and
# the chip brings its own drivers. The SDC view then gets the drivers back.
set ::clock_tree_built 1
read_constraints_ideal constraints/$mode.sdc

# ============================================================================
# Timing model
# ============================================================================

# The SDC's timing queries reduce the SPEF with its port loads in place, and
# write_timing_model would then count the load twice in every clock-to-output
# table, so the loads are cleared and the SPEF is read again.
set_load 0 [all_outputs]
read_spef $spef_file
set model_name [expr {$mode eq "func" ? "ohp_slice_$suffix" : "ohp_slice_${mode}_$suffix"}]
write_timing_model -library_name $model_name -cell_name ohp_slice $view_dir/$model_name.lib
report_worst_slack -max
report_worst_slack -min

# The SDC view holds the block's constraints as the flow read them, with
# this corner's derates (constraints/derates.sdc picks them by the session's
# role): the ports' drivers and loads of constraints/electrical.sdc are set
# again. Each corner and mode has its own SDC view.
source constraints/electrical.sdc
if {$mode eq "shift"} {
    unset_case_analysis [register_scan_enables]
    flow_set_case_analysis 1 [get_ports scan_en]
}
write_sdc -no_timestamp $view_dir/ohp_slice_${mode}_$suffix.sdc
sort_lib_cell_derates $view_dir/ohp_slice_${mode}_$suffix.sdc

# ============================================================================
# Corner-free views
# ============================================================================

if {$mode eq "func" && $corner eq "slow"} {
    set lef_file $view_dir/ohp_slice.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Keep-out in the abstract
    # write_abstract_lef obstructs the whole outline on every layer. The
    # keep-out (the placement blockage) is opened on every layer, because the
    # chip places its process and voltage monitor there and routes its sense
    # wiring through it. The M7 strap ends that reach 0.25 um into the
    # keep-out stay whole in their PIN shapes, so the abstract shows the metal
    # that the GDS holds.
    set block [ord::get_db_block]
    set blockages [$block getBlockages]
    if {[llength $blockages] != 1} { error "[llength $blockages] placement blockages, expected the keep-out only" }
    set keepout [[lindex $blockages 0] getBBox]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    lassign $die_box die_left die_bottom die_right die_top
    lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] left bottom right top
    set open_rects {}
    foreach rect [list [list $die_left $die_bottom $left $die_top] \
                      [list $right $die_bottom $die_right $die_top] \
                      [list $left $die_bottom $right $bottom] \
                      [list $left $top $right $die_top]] {
        lassign $rect x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend open_rects "     RECT  [join [lmap value $rect { format %.3f [expr {double($value) / $units}] }]] ;"
    }

    set channel [open $lef_file]
    set lef [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $lef -> section]} { error "no OBS section in $lef_file" }
    set obstruction [string range $lef {*}$section]
    set layers [regexp -all -inline {LAYER \S+ ;} $obstruction]
    set outline_rects [regexp -all -inline {RECT[^;]*;} $obstruction]
    set outline [join [lmap value $die_box { format %.3f [expr {double($value) / $units}] }]]
    foreach rect $outline_rects {
        if {[join [lmap value [lrange $rect 1 4] { format %.3f $value }]] ne $outline} {
            error "OBS rectangle $rect of $lef_file is not the outline $outline"
        }
    }
    if {![llength $layers] || [llength $layers] != [llength $outline_rects]} {
        error "OBS section of $lef_file does not hold one outline rectangle a layer"
    }
    set rewritten [join [lmap layer $layers { join [concat [list "    $layer"] $open_rects] \n }] \n]
    set channel [open $lef_file w]
    puts -nonewline $channel [string replace $lef {*}$section $rewritten]
    close $channel
    puts "abstract: keep-out [join [lmap value [list $left $bottom $right $top] { format %.3f [expr {double($value) / $units}] }]] um opened on [llength $layers] OBS layers"

    set fill_and_taps [concat $tap_cell {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
    write_verilog -remove_cells $fill_and_taps $view_dir/ohp_slice.v
}
puts "views for $mode $suffix written to $view_dir"
