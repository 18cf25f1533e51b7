# ----------------------------------------------------------------------------
# check_views.tcl  OpenSTA read-back of the timing hand-off views
# ----------------------------------------------------------------------------

# Run by sta. CHECK_MODE (func or shift) and CHECK_CORNER (SS, TT or FF) pick
# the views. CHECK_STEP=netlist reads the netlist with the kit's and macros'
# Liberty, the corner's SPEF and the mode's SDC. CHECK_STEP=model reads the
# mode's timing model in a wrapper and compares its port arcs with the table
# of scripts/port_timing.tcl.

source flow/platform.tcl

# The kit's Liberty has timing groups from output ports (STA-1212).
suppress_msg 1212

set mode   [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set suffix [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set step   [expr {[info exists ::env(CHECK_STEP)] ? $::env(CHECK_STEP) : "netlist"}]
if {$mode ni {func shift}} { error "CHECK_MODE $mode is not func or shift" }
if {$suffix ni {SS TT FF}} { error "CHECK_CORNER $suffix is not SS, TT or FF" }
if {$step ni {netlist model}} { error "CHECK_STEP $step is not netlist or model" }
set view_dir $build_dir/views
set model_name [expr {$mode eq "func" ? "ohp_slice_$suffix" : "ohp_slice_${mode}_$suffix"}]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} { error "missing or empty view $path" }
    return $path
}

# Command output, with warnings and errors counted
proc run_quiet {label script} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $script } message]
    set output [sta::redirect_string_end]
    set problems [regexp -all -line {^(Warning|Error)} $output]
    if {$failed} { fail "$label: $message" }
    if {$problems} {
        fail "$label: $problems warnings or errors"
        puts [join [lrange [split $output \n] 0 9] \n]
    }
    return $output
}

proc finish {} {
    global failures step mode suffix
    if {$failures} {
        puts "check_views.tcl $step $mode $suffix: $failures failures"
        exit 1
    }
    puts "check_views.tcl $step $mode $suffix: passed"
    exit 0
}

# ============================================================================
# Netlist, SPEF and SDC
# ============================================================================

if {$step eq "netlist"} {
    foreach lib [concat [cell_libs $suffix] [macro_libs]] { read_liberty [need_file $lib] }
    run_quiet "netlist" {
        read_verilog [need_file $view_dir/ohp_slice.v]
        link_design ohp_slice
    }
    puts [format "netlist  %d instances, %d ports" [llength [get_cells *]] [llength [get_ports *]]]

    set spef_file [need_file $view_dir/ohp_slice_$suffix.spef]
    run_quiet "SPEF $suffix" { read_spef $spef_file }
    # A driver without parasitics is accepted only on a net with no load (a
    # clock tree dummy load, an unused input bit or macro output).
    set annotation [run_quiet "parasitic annotation" { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation gave no driver counts"
        puts $annotation
    } else {
        set loaded {}
        foreach line [split $annotation \n] {
            set name [string map {\\ {}} [string trim $line]]
            if {$name eq "" || [string match "Found *" $name]} continue
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                fail "unannotated driver $name not found"
                continue
            }
            if {$net in {"" NULL}} continue
            set loads [concat [get_pins -quiet -of_objects $net -filter direction==input] \
                           [get_ports -quiet -of_objects $net -filter direction==output]]
            if {[llength $loads]} { lappend loaded $name }
        }
        puts "spef     $suffix  $unannotated unannotated drivers, [llength $loaded] of them with loads, $partial partially unannotated"
        if {[llength $loaded] || $partial} { fail "$suffix SPEF leaves loaded nets unannotated, first [lindex $loaded 0]" }
    }

    # Each corner's SDC view carries that corner's derates.
    set sdc_file [need_file $view_dir/ohp_slice_${mode}_$suffix.sdc]
    run_quiet "SDC $mode" { read_sdc $sdc_file }
    puts [format "sdc      %s  %d clocks  worst slack setup %.2f  hold %.2f ps" $mode \
              [llength [all_clocks]] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
              [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {![llength [all_clocks]]} { fail "SDC $mode defines no clock" }
    finish
}

# ============================================================================
# Timing model
# ============================================================================

# Wrapper around the model, with the netlist's port declarations
set wrapper_file $build_dir/reports/check_views_${mode}_$suffix.v
set declarations {}
set netlist [open [need_file $view_dir/ohp_slice.v]]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $netlist
if {![llength $declarations]} { error "no port declaration in $view_dir/ohp_slice.v" }
set channel [open $wrapper_file w]
puts $channel "module ohp_slice_wrapper ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
foreach item $declarations { puts $channel "  [lindex $item 0] [lindex $item 1] [lindex $item 2];" }
puts $channel "  ohp_slice model ([join [lmap item $declarations { string cat .[lindex $item 2] ( [lindex $item 2] ) }] {, }]);"
puts $channel "endmodule"
close $channel

run_quiet "model $model_name" { read_liberty [need_file $view_dir/$model_name.lib] }
if {[get_lib_cells -quiet $model_name/ohp_slice] eq ""} { error "$model_name.lib has no cell ohp_slice" }
run_quiet "wrapper" {
    read_verilog $wrapper_file
    link_design ohp_slice_wrapper
}
puts [format "model    %s  %d ports" $model_name [llength [get_ports *]]]

# Block table of scripts/port_timing.tcl
set table_file [need_file $build_dir/reports/port_timing_${mode}_$suffix.txt]
set clocks {}
set rows {}
set table [open $table_file]
while {[gets $table line] >= 0} {
    if {[regexp {^#|^\s*$} $line]} continue
    if {[regexp {^clock\s+(\S+)\s+(\S+)\s+(.+)$} $line -> name period sources]} {
        dict set clocks $name [list $period $sources]
    } elseif {[regexp {^arc\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> interface port kind clock derated nominal]} {
        lappend rows [list $interface $port $kind $clock $derated $nominal]
    } else {
        error "unparsed line in $table_file: $line"
    }
}
close $table
if {![dict size $clocks] || ![llength $rows]} { error "$table_file holds no clock or arc" }

# Clocks as in the block, propagated, so that the model's arcs count from its
# clock ports as they were measured
dict for {name clock} $clocks {
    create_clock -name $name -period [lindex $clock 0] [get_ports [lindex $clock 1]]
}
set_propagated_clock [all_clocks]

# Port loads of the mode's SDC view
set loads {}
set sdc [open [need_file $view_dir/ohp_slice_${mode}_$suffix.sdc]]
while {[gets $sdc line] >= 0} {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
}
close $sdc

# Arcs of a port as the model gives them, as in scripts/port_timing.tcl
proc launch_time {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} { error "unparsed tag [$path tag]" }
    return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc model_arcs {port_name direction} {
    global loads
    set port [get_ports $port_name]
    if {[dict exists $loads $port_name]} { set_load [dict get $loads $port_name] $port }
    set found {}
    if {$direction eq "input"} {
        foreach clock [all_clocks] {
            set_input_delay 0 -clock $clock -add_delay $port
        }
        set path_ends [find_timing_paths -from $port -path_delay min_max -group_path_count 100 -endpoint_path_count 4]
    } else {
        foreach clock [all_clocks] {
            set_output_delay 0 -clock $clock -add_delay $port
        }
        set path_ends [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 4]
    }
    foreach path_end $path_ends {
        set path [$path_end path]
        if {$direction eq "input"} {
            if {![$path_end is_check]} continue
            set clock [get_name [$path_end target_clk]]
            set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            if {[$path_end min_max] eq "max"} {
                set kind setup
                set value [expr {$delay - [$path_end target_clk_delay] + [$path_end margin]}]
            } else {
                set kind hold
                set value [expr {[$path_end target_clk_delay] - $delay + [$path_end margin]}]
            }
        } else {
            if {![$path_end is_output_delay]} continue
            regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock
            set kind clock_to_output
            set value [expr {[$path arrival] - [launch_time $path]}]
        }
        if {![dict exists $found $kind $clock] || $value > [dict get $found $kind $clock]} {
            dict set found $kind $clock $value
        }
    }
    foreach clock [all_clocks] {
        if {$direction eq "input"} {
            unset_input_delay -clock $clock $port
        } else {
            unset_output_delay -clock $clock $port
        }
    }
    return $found
}

# ============================================================================
# Comparison
# ============================================================================

# Tolerance
# write_timing_model sets the SDC's derates aside while it measures, so the
# model is held to the block timed without them. An input check is a scalar
# from the same timer and matches to the table's rounding. A clock-to-output
# table is built from the port driver's own table over lumped capacitance and
# leaves out the output net's resistance, which puts the model 0.3 to 0.7 ps
# below the block at SS on run f14.
set check_tolerance  0.5
set output_tolerance 2.0

# The difference to the block with its derates is printed for the
# integration, and never fails.
puts [format "%-8s %-20s %-15s %-9s %9s %9s %8s %6s  %-6s %9s %8s" \
          interface port arc clock model nominal diff limit result derated "derate"]
set compared 0
set model_cache {}
set derate_spread {}
foreach row $rows {
    lassign $row interface port_name kind clock derated nominal
    set direction [get_property [get_ports $port_name] direction]
    if {![dict exists $model_cache $port_name]} {
        dict set model_cache $port_name [model_arcs $port_name $direction]
    }
    set arcs [dict get $model_cache $port_name]
    if {$kind eq "none"} {
        set result [expr {[dict size $arcs] ? "FAIL" : "ok"}]
        puts [format "%-8s %-20s %-15s %-9s %9s %9s %8s %6s  %-6s %9s %8s" $interface $port_name none - - - - - $result - -]
        if {$result ne "ok"} { fail "$port_name has model arcs [dict keys $arcs] but no block arc" }
        continue
    }
    if {![string is double -strict $derated] || ![string is double -strict $nominal]} {
        error "unparsed arc figures in $table_file: $row"
    }
    if {![dict exists $arcs $kind $clock]} {
        puts [format "%-8s %-20s %-15s %-9s %9s %9.2f %8s %6s  %-6s %9.2f %8s" $interface $port_name $kind $clock \
                  missing $nominal - - FAIL $derated -]
        fail "$model_name has no $kind arc of $port_name on $clock"
        continue
    }
    set model [sta::time_sta_ui [dict get $arcs $kind $clock]]
    set difference [expr {$model - $nominal}]
    set derate_difference [expr {$model - $derated}]
    set limit [expr {$kind eq "clock_to_output" ? $output_tolerance : $check_tolerance}]
    set result [expr {abs($difference) <= $limit ? "ok" : "FAIL"}]
    puts [format "%-8s %-20s %-15s %-9s %9.2f %9.2f %8.2f %6.2f  %-6s %9.2f %8.2f" $interface $port_name $kind $clock \
              $model $nominal $difference $limit $result $derated $derate_difference]
    if {$result ne "ok"} { fail "$port_name $kind on $clock differs from the block without derates by [format %.2f $difference] ps" }
    dict lappend derate_spread "$interface $kind" $derate_difference
    incr compared
}
if {!$compared} { fail "no arc compared" }

# Model less the derated block, by interface
dict for {key values} $derate_spread {
    puts [format "derate   %s %s  %s %s  model less derated block %.2f to %.2f ps" $mode $suffix {*}$key \
              [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
finish
