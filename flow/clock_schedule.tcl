# ----------------------------------------------------------------------------
# clock_schedule.tcl  Scheduled clock groups and their intended latency
# ----------------------------------------------------------------------------

# Every macro clock pin belongs to exactly one group. Flops are not listed:
# the tree builder balances them, and they are the unscheduled sinks.
# Latency is in ps from the clock port to the pin, midway between the early
# and late arrival, at SS and at FF. Pins are instance/pin patterns.

# ============================================================================
# Schedule
# ============================================================================

#   group          clock     SS     FF    pins
set clock_schedule {
    context        core_clk  303    218   {u_context_store.*/rclk u_context_store.*/wclk}
    bip            core_clk  303    218   {u_bip_store.*/rclk u_bip_store.*/wclk}
    aps            core_clk  203    146   {u_aps_inserter.*/clk}
    gcc            core_clk  303    218   {u_gcc_framer.*/clk}
    fifo_read      core_clk  303    218   {u_msg_port.*/rclk}
    fifo_write     msg_clk    88     63   {u_msg_port.*/wclk}
}

# ============================================================================
# Helpers
# ============================================================================

proc schedule_groups {} {
    global clock_schedule
    set groups {}
    foreach {group clock ss ff pins} $clock_schedule {
        lappend groups [dict create name $group clock $clock SS $ss FF $ff pins $pins]
    }
    return $groups
}

# The group of a macro clock pin, or "" if none lists it
proc schedule_group_of {pin_name} {
    foreach group [schedule_groups] {
        foreach pattern [dict get $group pins] {
            if {[string match $pattern $pin_name]} { return [dict get $group name] }
        }
    }
    return ""
}

# Clock latency of a pin in ps, midway between early and late rise arrival
proc clock_pin_latency {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { return "" }
    return [expr {($late + $early) / 2.0}]
}
