# ----------------------------------------------------------------------------
# port_timing.tcl  Block port timing for the timing model check
# ----------------------------------------------------------------------------

# CHECK_MODE (func or shift) and CHECK_CORNER (slow, typical or fast) pick
# the constraints and the corner. The table goes to
# reports/port_timing_MODE_CORNER.txt for scripts/check_views.tcl.

source flow/open.tcl
source flow/ideal_drivers.tcl

set mode   [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {$mode ni {func shift}} { error "CHECK_MODE $mode is not func or shift" }
if {![dict exists $corner_suffix $corner]} { error "CHECK_CORNER $corner is not one of [dict keys $corner_suffix]" }
set suffix [dict get $corner_suffix $corner]
set spef_file $build_dir/views/ohp_slice_$suffix.spef
if {![file exists $spef_file]} { error "missing $spef_file" }

read_physical_views
read_timing_views $corner
read_db $build_dir/final/ohp_slice.odb
read_spef $spef_file
set ::clock_tree_built 1
# The model is written with ideal input drivers, and in mode shift with the
# scan enable held on the registers' SE pins (flow/views.tcl), so the block
# is timed alike.
if {$mode eq "shift"} {
    source flow/shift_enable.tcl
    hold_scan_enable_on_pins
}
read_constraints_ideal constraints/$mode.sdc

# ============================================================================
# Ports
# ============================================================================

# First, middle and last bit of each interface bus that reaches a register
# or is reached from one, and the message handshake
proc timed {port_name} {
    set port [get_ports $port_name]
    if {[get_property $port direction] eq "input"} {
        return [llength [find_timing_paths -from $port -path_delay max]]
    }
    return [llength [find_timing_paths -to $port -path_delay max]]
}

proc bus_bits {pattern} {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    set count [llength $bits]
    set middle [expr {$count / 2}]
    set outward {}
    for {set step 0} {$step < $count} {incr step} {
        foreach index [list [expr {$middle + $step}] [expr {$middle - $step - 1}]] {
            if {$index >= 0 && $index < $count} { lappend outward [lindex $bits $index] }
        }
    }
    set chosen {}
    foreach candidates [list $bits $outward [lreverse $bits]] {
        foreach bit $candidates {
            if {$bit ni $chosen && [timed $bit]} { lappend chosen $bit; break }
        }
    }
    # A bus that no path reaches in this mode is listed as is, and the model
    # must then have no arc on it either.
    foreach bit [list [lindex $bits 0] [lindex $bits $middle] [lindex $bits end]] {
        if {[llength $chosen] < 3 && $bit ni $chosen} { lappend chosen $bit }
    }
    return $chosen
}

set interfaces [list \
    flit_in  [bus_bits {flit_in_data[*]}] \
    flit_out [bus_bits {flit_out_data[*]}] \
    msg      [concat [bus_bits {msg_in_data[*]}] msg_in_ready] \
    cfg_in   [bus_bits {cfg_wdata[*]}] \
    cfg_out  [bus_bits {cfg_rdata[*]}]]

# ============================================================================
# Port arcs
# ============================================================================

# An input's setup and hold and an output's clock-to-output delay are taken
# from the port and the clock port, as the timing model measures them: data
# delay less the capture clock delay plus the library check for setup, the
# reverse for hold, and never the uncertainty or the port budgets.
proc path_delay {path_end} {
    set path [$path_end path]
    return [expr {[$path arrival] - [[$path start_path] arrival]}]
}

proc input_arcs {port_name} {
    set found {}
    foreach path_end [find_timing_paths -from [get_ports $port_name] -path_delay min_max \
                          -group_path_count 200 -endpoint_path_count 4] {
        if {![$path_end is_check]} continue
        set clock [get_name [$path_end target_clk]]
        set clock_delay [$path_end target_clk_delay]
        if {[$path_end min_max] eq "max"} {
            set kind setup
            set value [expr {[path_delay $path_end] - $clock_delay + [$path_end margin]}]
        } else {
            set kind hold
            set value [expr {$clock_delay - [path_delay $path_end] + [$path_end margin]}]
        }
        if {![dict exists $found $kind $clock] || $value > [dict get $found $kind $clock]} {
            dict set found $kind $clock $value
        }
    }
    return $found
}

proc output_arcs {port_name} {
    set found {}
    foreach path_end [find_timing_paths -to [get_ports $port_name] -path_delay max \
                          -group_path_count 200 -endpoint_path_count 4] {
        if {![$path_end is_output_delay]} continue
        set path [$path_end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} { error "unparsed tag [$path tag]" }
        set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set value [expr {[$path arrival] - $launch}]
        if {![dict exists $found clock_to_output $clock] || $value > [dict get $found clock_to_output $clock]} {
            dict set found clock_to_output $clock $value
        }
    }
    return $found
}

proc port_arcs {port_name} {
    if {[get_property [get_ports $port_name] direction] eq "input"} {
        return [input_arcs $port_name]
    }
    return [output_arcs $port_name]
}

# ============================================================================
# Table
# ============================================================================

file mkdir $build_dir/reports
set table_file $build_dir/reports/port_timing_${mode}_$suffix.txt
set channel [open $table_file w]
puts $channel "# port_timing.tcl  $mode $suffix  [file normalize $build_dir/final/ohp_slice.odb]"
foreach clock [all_clocks] {
    set sources [lmap source [$clock sources] { get_full_name $source }]
    puts $channel [format "clock %-10s %10.2f %s" [get_name $clock] [sta::time_sta_ui [$clock period]] $sources]
}

# Each arc with the mode's derates and without them, since write_timing_model
# sets the derates aside while it measures
set arcs {}
foreach {interface ports} $interfaces {
    foreach port_name $ports { dict set arcs $interface $port_name derated [port_arcs $port_name] }
}
unset_timing_derate
foreach {interface ports} $interfaces {
    foreach port_name $ports { dict set arcs $interface $port_name nominal [port_arcs $port_name] }
}

set rows 0
foreach {interface ports} $interfaces {
    foreach port_name $ports {
        set derated [dict get $arcs $interface $port_name derated]
        set nominal [dict get $arcs $interface $port_name nominal]
        if {![dict size $derated]} {
            puts $channel [format "arc   %-9s %-22s %-16s %-10s %10s %10s" $interface $port_name none - - -]
            continue
        }
        dict for {kind clocks} $derated {
            dict for {clock value} $clocks {
                if {![dict exists $nominal $kind $clock]} { error "$port_name $kind $clock has no arc without derates" }
                puts $channel [format "arc   %-9s %-22s %-16s %-10s %10.2f %10.2f" $interface $port_name $kind $clock \
                                   [sta::time_sta_ui $value] [sta::time_sta_ui [dict get $nominal $kind $clock]]]
                incr rows
            }
        }
    }
}
close $channel
puts "port timing $mode $suffix: $rows arcs written to $table_file"
if {!$rows} { error "no port arc found" }
