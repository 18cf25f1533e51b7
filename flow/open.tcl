# ----------------------------------------------------------------------------
# open.tcl  OpenROAD session setup shared by every stage
# ----------------------------------------------------------------------------

source flow/platform.tcl
set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl

# Physical views
proc read_physical_views {} {
    global tech_lef
    read_lef $tech_lef
    foreach lef [concat [cell_lefs] [macro_lefs]] { read_lef $lef }
}

# Timing views
# One corner a session: the SRAM derates in the SDC differ by corner and
# set_timing_derate takes no corner.
proc read_timing_views {{role slow}} {
    global corner_suffix
    set ::flow_role $role
    foreach lib [concat [cell_libs [dict get $corner_suffix $role]] [macro_libs]] {
        read_liberty $lib
    }
}

# Constraints
# A get_* query that matches nothing stops the stage, so no constraint is
# silently dropped.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_quiet_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_quiet_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch { read_sdc $sdc } message options]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_quiet_$query ::$query
    }
    if {$failed} { return -options $options $message }
}

# Parasitic estimates
# The platform's clock wire estimate (51 ohm/um) is replaced by M5's.
proc set_wire_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Supply pins
# Cells added since the grid stage are joined by the block's global connect
# rules, and no supply pin may stay open.
proc connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins open" }
}

# Stage timing
proc stage_start {name} {
    set ::stage_name $name
    set ::stage_clock [clock milliseconds]
    puts "== $name"
}

proc stage_end {database} {
    global build_dir
    write_db $build_dir/$database
    set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
    puts [format "== %s done in %.1f s, wrote %s" $::stage_name $seconds $database]
    set channel [open $build_dir/stage_times.txt a]
    puts $channel [format "%-14s %8.1f" $::stage_name $seconds]
    close $channel
}
