# ----------------------------------------------------------------------------
# scan_stitch.tcl  Sixteen scan chains stitched by placed location
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start scan_stitch

read_physical_views
read_timing_views slow
read_db $build_dir/global_place.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set chain_count 16

# ============================================================================
# Flops by clock
# ============================================================================

# Each chain stays on one clock tree, so no lockup latch is needed. A chain
# never ends on a synchronizer's first stage (sync_cell's meta register).
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] has [llength $clocks] clocks"
    }
    dict lappend domain_flops [get_name [lindex $clocks 0]] $inst
}

# Chain 0 runs on cfg_clk, chain 1 on msg_clk and the rest on core_clk; the
# SDC gives each scan port the clock of its chain.
set domains {cfg_clk msg_clk core_clk}
foreach clock_name [dict keys $domain_flops] {
    if {$clock_name ni $domains} { error "scan flops on clock $clock_name" }
}
array set chains [list cfg_clk 1 msg_clk 1 core_clk [expr {$chain_count - 2}]]
foreach clock_name $domains {
    puts [format "clock %-9s %6d scan flops in %2d chains" $clock_name \
              [llength [dict get $domain_flops $clock_name]] $chains($clock_name)]
}

# ============================================================================
# Order
# ============================================================================

# A clock's flops are cut into vertical bands of equal count, one a chain,
# and each band is walked in rows that alternate in direction.
set chain_list {}
foreach clock_name $domains {
    set flops [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $domain_flops $clock_name]]
    set bands $chains($clock_name)
    set size [expr {int(ceil([llength $flops] / double($bands)))}]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $flops [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set rows [dict create]
        foreach inst $members {
            dict lappend rows [expr {[[$inst getBBox] yMin] / 2700}] $inst
        }
        set ordered {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set in_row [lsort -command {apply {{a b} {
                expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
            if {!$forward} { set in_row [lreverse $in_row] }
            lappend ordered {*}$in_row
            set forward [expr {!$forward}]
        }
        # Move a synchronizer first stage away from the end of the chain
        set last [expr {[llength $ordered] - 1}]
        while {$last > 0 && [regexp {\.meta(\[|\$|$)} [[lindex $ordered $last] getName]]} { incr last -1 }
        set tail [lindex $ordered $last]
        set ordered [concat [lreplace $ordered $last $last] [list $tail]]
        lappend chain_list [list $clock_name $ordered]
    }
}

# ============================================================================
# Stitch
# ============================================================================

# scan_in[i] drives the first SI, each QN the next SI, and the last QN drives
# scan_out[i] in place of the RTL's tie-off. Chains invert at every flop.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set index 0
foreach chain $chain_list {
    lassign $chain clock_name flops
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The output port leaves its tie net for the chain's last QN
    set output_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$output_port getNet]
    if {$tie_net ne "NULL"} {
        $output_port disconnect
        if {![llength [$tie_net getITerms]] || [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            foreach iterm [$tie_net getITerms] {
                set tie [$iterm getInst]
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $output_port connect $previous
    puts [format "chain %2d  %-9s %5d flops, last %s" $index $clock_name [llength $flops] [[lindex $flops end] getName]]
    incr index
}

stage_end scan_stitch.odb
