# ----------------------------------------------------------------------------
# scan_restitch.tcl  Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

# The chains of scan_stitch.tcl follow placed location only. Once the tree is
# built, neighbours on a chain often sit on different clock leaves, and the
# shift path from one to the next then needs hold buffers wherever the two
# leaves' latencies differ (about 3,600 of 5,300 hold endpoints at FF were
# scan inputs in run f1). Here each clock's flops are grouped by the leaf net
# that clocks them, the groups are walked in bands and rows as before, and
# the chains are cut again at their old lengths, so that a chain changes
# leaf only between groups. Ports, clocks and chain lengths stay as they were.

source flow/open.tcl
stage_start scan_restitch

read_physical_views
read_timing_views slow
read_db $build_dir/cts.odb
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set chain_count 16

# ============================================================================
# Present chains
# ============================================================================

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# The net that feeds a chain's first scan input, past any port buffer
proc head_net {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    for {set step 0} {$step < 8} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return [list $net $inst] }
            if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "scan_in\[$index\] reaches no scan input"
}

# The load that takes a chain's last QN (the port, or its buffer's input)
proc tail_load {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set load $bterm
    set net [$bterm getNet]
    for {set step 0} {$step < 8} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} { return [list $load $net $inst] }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    error "scan_out\[$index\] is driven by no scan flop"
}

# Clock of each chain, from its present first flop
set chain_clock {}
set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [head_net $index] net inst
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    lappend chain_clock [get_name [lindex $clocks 0]]
    lappend heads $net
    lappend tails [tail_load $index]
}

# Scan flops by clock, then by the leaf net at their clock pin
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} { error "scan flop [$inst getName] has [llength $clocks] clocks" }
    dict lappend domain_flops [get_name [lindex $clocks 0]] $inst
}
foreach clock_name [dict keys $domain_flops] {
    if {$clock_name ni $chain_clock} { error "scan flops on clock $clock_name, which no chain has" }
}

# ============================================================================
# Order
# ============================================================================

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instances in rows of 2.7 um that alternate in direction
proc serpentine {insts} {
    set rows [dict create]
    foreach inst $insts { dict lappend rows [expr {[lindex [center $inst] 1] / 2700}] $inst }
    set ordered {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set in_row [lsort -command {apply {{a b} {
            expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} [dict get $rows $row]]
        if {!$forward} { set in_row [lreverse $in_row] }
        lappend ordered {*}$in_row
        set forward [expr {!$forward}]
    }
    return $ordered
}

set new_chains [dict create]
set leaf_changes 0
foreach clock_name [lsort -unique $chain_clock] {
    set indices [lsearch -all $chain_clock $clock_name]
    set flops [dict get $domain_flops $clock_name]

    # Leaf groups and their centres
    set groups [dict create]
    foreach inst $flops { dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst }
    set records {}
    dict for {leaf members} $groups {
        set sx 0.0
        set sy 0.0
        foreach inst $members {
            lassign [center $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend records [list $leaf [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }

    # Groups in vertical bands, one a chain, each walked south to north and
    # back in turn
    set records [lsort -real -index 1 $records]
    set bands [llength $indices]
    set per_band [expr {int(ceil([llength $records] / double($bands)))}]
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lsort -real -index 2 [lrange $records [expr {$band * $per_band}] \
                                               [expr {($band + 1) * $per_band - 1}]]]
        if {$band % 2} { set members [lreverse $members] }
        foreach record $members { lappend ordered {*}[serpentine [dict get $groups [lindex $record 0]]] }
    }

    # Cut at the stitch's chain length
    set size [expr {int(ceil([llength $ordered] / double($bands)))}]
    set band 0
    foreach index $indices {
        set members [lrange $ordered [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        # A synchronizer's first stage never ends a chain
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && [regexp {\.meta(\[|\$|$)} [[lindex $members $last] getName]]} { incr last -1 }
        set tail [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $tail]]
        dict set new_chains $index $members
        incr band
    }
    if {[llength [concat {*}[lmap index $indices { dict get $new_chains $index }]]] != [llength $flops]} {
        error "$clock_name: chains do not hold each scan flop once"
    }
}

# ============================================================================
# Stitch
# ============================================================================

# Scan inputs leave their present nets; buffers that fed only them go below.
for {set index 0} {$index < $chain_count} {incr index} {
    set members [dict get $new_chains $index]
    set previous [lindex $heads $index]
    set previous_leaf ""
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
        set previous_leaf $leaf
    }
    lassign [lindex $tails $index] load old_net old_inst
    if {$previous ne $old_net} {
        $load disconnect
        $load connect $previous
    }
    puts [format "chain %2d  %-9s %5d flops, last %s" $index [lindex $chain_clock $index] \
              [llength $members] [[lindex $members end] getName]]
}
puts "leaf changes along the chains: $leaf_changes"

# Buffers whose every load went away
set removed 1
set removed_count 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net eq "NULL" || [$out_net getSigType] eq "CLOCK"} continue
        if {[llength [$out_net getITerms]] == 1 && ![llength [$out_net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            incr removed
            incr removed_count
        }
    }
}
puts "buffers left without a load and removed: $removed_count"

# Every scan input is driven
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [net_driver $net] eq "" && ![llength [$net getBTerms]]} {
        error "scan input of [$inst getName] is undriven"
    }
}

connect_supplies
stage_end scan_restitch.odb
