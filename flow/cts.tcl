# ----------------------------------------------------------------------------
# cts.tcl  Register clock trees, then scheduled macro clocks
# ----------------------------------------------------------------------------

source flow/open.tcl
source flow/clock_schedule.tcl
stage_start cts

read_physical_views
read_timing_views slow
read_db $build_dir/placed.odb
read_constraints constraints/func.sdc
set_wire_parasitics

# Clock wires at the routed tree's RC
# Under the clock rule's double spacing, clock wires carry less capacitance
# than M5's figures give: run k1 found the routed tree 20 ps faster than
# estimated on average, and these values tracked it to 2 ps (6.6 ps standard
# deviation). The macro joins are chosen on this estimate.
set_wire_rc -clock -resistance 0.0225 -capacitance 0.125
set block [ord::get_db_block]

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the clock nets here
# and joined to the finished register tree at their scheduled latency.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} continue
        set full_name [$inst getName]/$pin_name
        set group [schedule_group_of $full_name]
        if {$group eq ""} { error "macro clock pin $full_name is in no scheduled group" }
        dict lappend macro_pins $group [list $inst $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
foreach group [schedule_groups] {
    if {![dict exists $macro_pins [dict get $group name]]} {
        error "scheduled group [dict get $group name] matches no macro clock pin"
    }
}

# ============================================================================
# Register trees
# ============================================================================

# The clock gates drive trees of about a thousand flops each; the x1 RVT gate
# that synthesis maps them to adds some 40 ps at SS, so they are upsized.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# SLVT buffers keep the insertion delay of the 14,000 flops under 350 ps.
# The f buffers are the fast ones: at SS, with 30 ps in and 20 fF out,
# BUFx12f takes 24.7 ps and BUFx12 32.2 ps. With them the tree builder hangs
# 20 flops on a leaf instead of 10, and its longest leaf wires (up to 145 um
# on run f6's placement) bring up to 237 ps of slew to a leaf buffer at SS,
# against 147 ps with BUFx4, x8 and x12.
# Repeaters every 50 um on the long wires of the upper levels take some
# 15 ps off the latest sinks.
# The tree builder takes the 79 clock gates for macros, each with its gated
# branch as insertion delay, and delays the other branches to match. In run
# f2 that put two delay buffers (57 ps) ahead of the 4,938 ungated flops and
# still left gated ones 100 ps earlier. Its delay buffers are taken out
# after the tree and the branches balanced below. Its dummy loads (BUFx12
# hung on leaf nets to even them out) stay: without them the spread after
# the balance was 66.5 ps, with them 56.6 ps (runs c1 and c2).
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable -distance_between_buffers 50 -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Port buffers
# The port's own driver is a BUFx4, and the tree builder puts its root far
# inside the core, so the port net would carry the whole trunk wire. A strong
# buffer at each clock pin takes that wire over.
set port_buffers {core_clk BUFx24_ASAP7_75t_SL msg_clk BUFx12f_ASAP7_75t_SL cfg_clk BUFx12f_ASAP7_75t_SL}
set dbu [$block getDbUnitsPerMicron]
foreach {port_name cell} $port_buffers {
    lassign [box_center [[$block findBTerm $port_name] getBBox]] x y
    insert_buffer -buffer_cell $cell -net $port_name -buffer_name ${port_name}_port_buffer \
        -net_name ${port_name}_tree -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.0}]]
}

# ============================================================================
# Leaf buffers
# ============================================================================

# Below the clock gates of the delay and merge pipelines, whose flops spread
# over much of the die, the tree builder left leaf buffers up to 110 um from
# their flops and leaf nets 70 um long (run f3: 256 ps of slew and 85 ps of
# wire at a delay-stage flop once routed). The flops of each gated tree are
# dealt out again among its leaf buffers by nearest centre, at most a quarter
# over the mean on each, and every leaf buffer then stands at the centre of
# its flops, with the tree builder's dummy loads beside it. The number of
# buffers on every path stays as built. An extra level for the long leaves
# instead (run c3) made them the latest branches and the balance then added
# 3,551 delay buffers.
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [box_center [[$iterm getInst] getBBox]] x y }
    return [list $x $y]
}

proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
}

# Leaf nets: clock nets driven by a buffer whose loads are flops, besides
# dummy loads
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops {}
    set dummies {}
    set only_flops 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match BUF* $master_name]} {
            if {[[$inst findITerm Y] getNet] eq "NULL"} { lappend dummies $inst } else { set only_flops 0 }
        } elseif {[string match ICG* $master_name] || [[$inst getMaster] isBlock]} {
            set only_flops 0
        } else {
            lappend flops $iterm
        }
    }
    if {!$only_flops || $driver eq "" || ![llength $flops]} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set tree [expr {[regexp {__leaf_(.+)$} [$net getName] -> gated] ? $gated : [$net getName]}]
    dict lappend leaf_nets $tree [dict create net $net driver $driver flops $flops dummies $dummies]
}

set dealt 0
set moved 0
dict for {tree leaves} $leaf_nets {
    set flops {}
    set centres {}
    foreach leaf $leaves {
        set points [lmap iterm [dict get $leaf flops] { iterm_xy $iterm }]
        lappend centres [centre_of $points]
        lappend flops {*}[dict get $leaf flops]
    }
    set flop_xy [lmap iterm $flops { iterm_xy $iterm }]
    set count [llength $leaves]
    set capacity [expr {int(ceil(1.25 * [llength $flops] / double($count)))}]
    set owner [lrepeat [llength $flops] 0]
    if {$count > 1} {
        for {set pass 0} {$pass < 8} {incr pass} {
            set pairs {}
            foreach point $flop_xy index [lsearch -all $flops *] {
                lassign $point x y
                foreach centre $centres leaf_index [lsearch -all $centres *] {
                    lappend pairs [list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] \
                                       $index $leaf_index]
                }
            }
            set owner [lrepeat [llength $flops] -1]
            set load [lrepeat $count 0]
            foreach pair [lsort -integer -index 0 $pairs] {
                lassign $pair distance index leaf_index
                if {[lindex $owner $index] >= 0 || [lindex $load $leaf_index] >= $capacity} continue
                lset owner $index $leaf_index
                lset load $leaf_index [expr {[lindex $load $leaf_index] + 1}]
            }
            set centres [lmap leaf_index [lsearch -all $centres *] {
                set points {}
                foreach point $flop_xy index_owner $owner {
                    if {$index_owner == $leaf_index} { lappend points $point }
                }
                expr {[llength $points] ? [centre_of $points] : [lindex $centres $leaf_index]}
            }]
        }
        foreach iterm $flops index_owner $owner {
            set net [dict get [lindex $leaves $index_owner] net]
            if {[$iterm getNet] eq $net} continue
            $iterm disconnect
            $iterm connect $net
            incr dealt
        }
    }
    foreach leaf $leaves centre $centres {
        lassign $centre x y
        lassign [[dict get $leaf driver] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) <= 5 * $dbu} continue
        [dict get $leaf driver] setLocation $x $y
        foreach dummy [dict get $leaf dummies] { $dummy setLocation $x $y }
        incr moved
    }
}
puts "leaf trees [dict size $leaf_nets]: $dealt flops dealt to another leaf, $moved leaf buffers moved"

detailed_placement
estimate_parasitics -placement

# Register latency by clock
proc register_latencies {clock_name} {
    set values {}
    global macro_names
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[[[$pin instance] cell] name] in $macro_names} continue
        set latency [clock_pin_latency $pin]
        if {$latency ne ""} { lappend values $latency }
    }
    return $values
}

foreach clock_name {core_clk msg_clk cfg_clk} {
    set values [register_latencies $clock_name]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %-9s %6d registers, latency min %6.1f mean %6.1f max %6.1f ps" $clock_name \
              [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# ============================================================================
# Tap points
# ============================================================================

# A tap is an ungated net of a clock tree: the output of a tree buffer, not
# of another join. Nets behind a clock gate are left out, because the gate's
# delay and enable would then sit in the macro's clock path.
proc tree_taps {clock_name} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_name] getNet]
    set taps {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match clkjoin_* [$inst getName]] || [string match clkbal_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            set out_net [$output getNet]
            if {$out_net eq "NULL"} continue
            lappend taps [list $out_net [net_latency $out_net] {*}[net_origin $out_net]]
            lappend pending $out_net
        }
    }
    return $taps
}

# Latency at a tap net's driver
proc net_latency {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_pin_latency [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
    }
    return 0.0
}

# Location of a net's driver
proc net_origin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [box_center [[$iterm getInst] getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [box_center [$bterm getBBox]]
    }
    return {0 0}
}

# The tap nearest in latency, within 200 um of the macro. The branch delay
# is the two buffers' own plus 0.25 ps/um of wire from the tap.
proc choose_tap {taps target branch_delay x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net latency tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > 200.0} continue
        set error [expr {abs($latency + $branch_delay + 0.25 * $distance - $target) + 0.02 * $distance}]
        if {$error < $best_error} {
            set best_error $error
            set best [list {*}$tap $distance]
        }
    }
    return $best
}

# ============================================================================
# Branch balance
# ============================================================================

# A branch is a buffer or clock gate that drives registers only, gated or
# not. The tree builder balances gated branches only coarsely (run f2:
# gated registers 259 to 340 ps, ungated 290 to 364 ps).
# A branch that is early gets a chain of delay buffers in front of its clock
# input, beside it, so that its registers' mean latency comes to the target.
# Only delay is added, so the latest register sets the target: 40 ps before
# it, which leaves the skew near 50 ps and adds the fewest buffers. A branch
# gets buffers while it is more than 0.6 of a buffer's step early, and each
# round adds what keeps it early, so that no branch is taken past the target
# and no buffer is taken out again.

proc mean_latency {pins} {
    set values {}
    foreach pin $pins {
        set latency [clock_pin_latency $pin]
        if {$latency ne ""} { lappend values $latency }
    }
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Tree builder's delay buffers
# The tree builder puts delay buffers (delaybuf_*) ahead of the register tree
# and of the clock gates to match its estimate of the gated branches. In run
# f2 two of them put the latest ungated register at 362 ps, and three more
# the latest gated one at 338 ps, while other gated registers came at
# 259 ps. All of them are taken out, and the branch balance below adds delay
# only where a branch is early.
# One whose net spans over 100 um stays. Taken out, its loads join the net
# above it: in run f6 one drove eight leaves of the gate tree over 213 um,
# and without it the leaf that feeds the merge pipeline's segment 0 gate
# came 37 ps later and that gate's latest flops 51 ps later (315.6 to
# 366.7 ps).
set kept_delay {}
foreach buffer [$block getInsts] {
    if {![string match delaybuf_* [$buffer getName]]} continue
    set points [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { iterm_xy $iterm }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 100.0} { lappend kept_delay [$buffer getName] }
}
set removed_delay 0
foreach buffer [$block getInsts] {
    if {![string match delaybuf_* [$buffer getName]]} continue
    if {[$buffer getName] in $kept_delay} continue
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    foreach iterm $loads { $iterm disconnect }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    foreach iterm $loads { $iterm connect $input_net }
    incr removed_delay
}
estimate_parasitics -placement
puts "tree builder's delay buffers removed: $removed_delay, kept: $kept_delay"

# A delay buffer (BUFx2, SLVT) and its short wire add about 16.5 ps at SS.
set step 16.5

# Branches: every net of the core_clk tree, gated or not, whose loads are all
# registers, with the buffer or gate that drives it
proc leaf_branches {clock_name} {
    set block [ord::get_db_block]
    set branches {}
    set pending [list [[$block findBTerm $clock_name] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set only_registers 1
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match BUF* $master_name]} {
                # A buffer with no output is a dummy load of the tree builder
                set out_net [[$inst findITerm Y] getNet]
                if {$out_net ne "NULL"} {
                    set only_registers 0
                    lappend pending $out_net
                }
            } elseif {[string match ICG* $master_name]} {
                set only_registers 0
                set out_net [[$inst findITerm GCLK] getNet]
                if {$out_net ne "NULL"} { lappend pending $out_net }
            } elseif {[[$inst getMaster] isBlock]} {
                set only_registers 0
            } else {
                lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {!$only_registers || ![llength $sinks]} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        set input_name [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        lappend branches [dict create inst $driver input [$driver findITerm $input_name] sinks $sinks chain {}]
    }
    return $branches
}
set all_values [lsort -real [lmap pin [all_registers -clock core_clk -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_names} continue
    clock_pin_latency $pin
}]]
set target [expr {[lindex $all_values end] - 40.0}]
puts [format "core_clk registers %d, latency %.1f to %.1f ps, target %.1f ps" [llength $all_values] \
          [lindex $all_values 0] [lindex $all_values end] $target]

# Registers beside buffers
# A tree net that drives leaf buffers can also drive a few registers, and
# no branch chain reaches those: in run f6 flit_out_valid's register came at
# 236.7 ps against a mean of 308.7 ps over the port registers, and another
# had 135 ps of clock slew at TT at the end of a 100 um wire. Each such
# group that lies below the target gets a buffer of its own at its centre,
# which makes it a branch that the balance can delay.
proc mixed_nets {clock_name} {
    set block [ord::get_db_block]
    set mixed {}
    set pending [list [[$block findBTerm $clock_name] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set other_loads 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match BUF* $master_name]} {
                set out_net [[$inst findITerm Y] getNet]
                if {$out_net ne "NULL"} {
                    incr other_loads
                    lappend pending $out_net
                }
            } elseif {[string match ICG* $master_name]} {
                incr other_loads
                set out_net [[$inst findITerm GCLK] getNet]
                if {$out_net ne "NULL"} { lappend pending $out_net }
            } elseif {[[$inst getMaster] isBlock]} {
                incr other_loads
            } else {
                lappend registers $iterm
            }
        }
        if {$other_loads && [llength $registers]} { lappend mixed [list $net $registers] }
    }
    return $mixed
}

set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set split_count 0
foreach record [mixed_nets core_clk] {
    lassign $record net registers
    set pins [lmap iterm $registers { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set mean [mean_latency $pins]
    if {$mean eq "" || $mean >= $target} continue
    lassign [centre_of [lmap iterm $registers { iterm_xy $iterm }]] x y
    set buffer [odb::dbInst_create $block $split_master clksplit_$split_count]
    set split_net [odb::dbNet_create $block clksplit_${split_count}_net]
    incr split_count
    $split_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    puts [format "split %s: %d registers at %.1f ps" [$net getName] [llength $registers] $mean]
}
if {$split_count} {
    connect_supplies
    detailed_placement
    estimate_parasitics -placement
}
puts "register groups split off mixed tree nets: $split_count"

set branches {}
foreach branch [leaf_branches core_clk] {
    if {[mean_latency [dict get $branch sinks]] > $target - 0.6 * $step} continue
    lappend branches $branch
}
puts "branches below the target: [llength $branches]"

# A delay buffer goes in at the head of a branch's chain
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delay_count 0
proc chain_head_input {branch} {
    set chain [dict get $branch chain]
    if {[llength $chain]} { return [[lindex $chain 0] findITerm A] }
    return [dict get $branch input]
}
proc add_delay {branch_var} {
    upvar $branch_var branch
    global block delay_master delay_count
    set head [chain_head_input $branch]
    set parent [$head getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbal_$delay_count]
    set net [odb::dbNet_create $block clkbal_${delay_count}_net]
    incr delay_count
    $net setSigType CLOCK
    lassign [[dict get $branch inst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $head disconnect
    $head connect $net
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    dict set branch chain [linsert [dict get $branch chain] 0 $buffer]
}
# Rounds: later rounds use the step that the buffers have shown.
for {set round 1} {$round <= 5} {incr round} {
    # Every branch is read before the round's first buffer goes in. An edited
    # net has no parasitic estimate until the next estimate_parasitics, so a
    # branch read after its neighbours' chains came out up to 54 ps early
    # (12 ps on average in run f6) and got up to three buffers too many.
    set errors [lmap branch $branches { expr {$target - [mean_latency [dict get $branch sinks]]} }]
    set changed 0
    set updated {}
    foreach branch $branches error $errors {
        if {$error > 0.6 * $step} {
            set count [expr {max(1, int(floor($error / $step + 0.4)))}]
            for {set k 0} {$k < $count} {incr k} { add_delay branch }
            incr changed
        }
        lappend updated $branch
    }
    set branches $updated
    connect_supplies
    detailed_placement
    estimate_parasitics -placement
    # The step that the buffers gave on average
    set added 0
    set total 0.0
    foreach branch $branches {
        set count [llength [dict get $branch chain]]
        if {!$count} continue
        set input [sta::find_pin [[dict get $branch inst] getName]/[[[dict get $branch input] getMTerm] getName]]
        set head [sta::find_pin [[lindex [dict get $branch chain] 0] getName]/A]
        set total [expr {$total + [clock_pin_latency $input] - [clock_pin_latency $head]}]
        incr added $count
    }
    if {$added} { set step [expr {$total / $added}] }
    puts [format "balance round %d: %d branches changed, %d delay buffers, %.1f ps each" $round $changed $added $step]
    if {!$changed} break
}
set values [lmap pin [all_registers -clock core_clk -clock_pins] {
    if {[[[$pin instance] cell] name] in $macro_names} continue
    clock_pin_latency $pin
}]
puts [format "balanced core_clk registers %d, latency min %.1f max %.1f ps" [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# ============================================================================
# Macro joins
# ============================================================================

# Each macro hangs on a branch of two buffers: a small one beside the tap,
# which keeps the branch wire off the tree, and a strong one beside the
# macro's clock pins, which take 25 fF each. The tap is chosen for the
# group's intended latency at SS, less the join's routing offset below.
#
# Routing offset: the routed core_clk joins came later than this stage's
# estimate, by 6.2 ps on average over the 19 joins of run f13 (standard
# deviation 5.7 ps, -6.4 to +14.9 ps), and one context join came 17.0 ps
# after its intended latency at SS, outside the 15 ps window of the clock
# check. core_clk joins therefore aim 6 ps before their intended latency.
# The two msg_clk joins (+3.7 and -0.4 ps) aim at it.
set join_route_offset {core_clk 6.0 msg_clk 0.0 cfg_clk 0.0}
proc join_target {group} {
    global join_route_offset
    return [expr {[dict get $group SS] - [dict get $join_route_offset [dict get $group clock]]}]
}
set tap_master  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

proc place_tap_buffer {buffer tap} {
    lassign $tap net latency x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
}
set join_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]


set joins {}
foreach group [schedule_groups] {
    set group_name [dict get $group name]
    set taps [tree_taps [dict get $group clock]]
    set by_inst {}
    foreach record [dict get $macro_pins $group_name] {
        lassign $record inst iterm
        dict lappend by_inst [$inst getName] $iterm
    }
    dict for {inst_name iterms} $by_inst {
        lassign [[lindex $iterms 0] getAvgXY] found x y
        set macro_x [lindex [box_center [[[lindex $iterms 0] getInst] getBBox]] 0]
        set tap [choose_tap $taps [join_target $group] 60.0 $x $y]
        set name clkjoin_${group_name}_[llength $joins]

        set tap_buffer [odb::dbInst_create $block $tap_master ${name}_tap]
        set branch [odb::dbNet_create $block ${name}_branch]
        $branch setSigType CLOCK
        place_tap_buffer $tap_buffer $tap
        [$tap_buffer findITerm Y] connect $branch

        set buffer [odb::dbInst_create $block $join_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $branch
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms { $iterm connect $net }
        set side [expr {$x < $macro_x ? -2000 : 1000}]
        $buffer setLocation [expr {$x + $side}] $y
        $buffer setPlacementStatus PLACED
        lappend joins [dict create group $group buffer $buffer tap_buffer $tap_buffer iterms $iterms \
                           x $x y $y distance [lindex $tap 4] tap $tap best_tap $tap best_error 1e9]
    }
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# Achieved latency of a join: the mean over its macro clock pins
proc join_latency {join} {
    set values {}
    foreach iterm [dict get $join iterms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend values [clock_pin_latency $pin]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Joins more than 5 ps off their target move to another tap, with the
# buffer's delay now known from the first placement. Each join keeps the
# tap at which it came nearest its target so far.
for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    set updated {}
    foreach join $joins {
        set group [dict get $join group]
        set target [join_target $group]
        set achieved [join_latency $join]
        if {abs($achieved - $target) < [dict get $join best_error]} {
            dict set join best_error [expr {abs($achieved - $target)}]
            dict set join best_tap [dict get $join tap]
        }
        if {abs($achieved - $target) > 5.0} {
            set tap_buffer [dict get $join tap_buffer]
            set tap_net [[$tap_buffer findITerm A] getNet]
            set branch_delay [expr {$achieved - [net_latency $tap_net] - 0.25 * [dict get $join distance]}]
            set tap [choose_tap [tree_taps [dict get $group clock]] $target $branch_delay \
                         [dict get $join x] [dict get $join y]]
            if {[lindex $tap 0] ne $tap_net} {
                place_tap_buffer $tap_buffer $tap
                dict set join distance [lindex $tap 4]
                dict set join tap $tap
                incr moved
            }
        }
        lappend updated $join
    }
    set joins $updated
    puts "join pass $pass: $moved joins moved"
    if {!$moved} break
    detailed_placement
    estimate_parasitics -placement
}

# A join whose last move left it further from its target than a tap that it
# held before goes back to that tap. In the first run with the routing
# offset, the tenth pass moved the BIP join and ended the loop with it
# 10.4 ps early on the estimate, where an earlier tap had served better.
set restored 0
set updated {}
foreach join $joins {
    set target [join_target [dict get $join group]]
    set error [expr {abs([join_latency $join] - $target)}]
    set best_tap [dict get $join best_tap]
    if {$error > [dict get $join best_error] + 0.5
        && [lindex $best_tap 0] ne [[[dict get $join tap_buffer] findITerm A] getNet]} {
        place_tap_buffer [dict get $join tap_buffer] $best_tap
        dict set join distance [lindex $best_tap 4]
        dict set join tap $best_tap
        incr restored
    }
    lappend updated $join
}
set joins $updated
puts "joins restored to their best tap: $restored"
if {$restored} {
    detailed_placement
    estimate_parasitics -placement
}

# Joins still early
# The msg_clk tree is four levels deep, and its latest tap left the FIFO
# write joins 11 to 13 ps early on the calibrated estimate. A join that is
# still more than 5 ps early gets the smallest buffer at its tap, where that
# brings it nearer the target.
set small_tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set slowed 0
foreach join $joins {
    set target [join_target [dict get $join group]]
    set before [join_latency $join]
    if {$target - $before <= 5.0} continue
    set tap_buffer [dict get $join tap_buffer]
    $tap_buffer swapMaster $small_tap_master
    estimate_parasitics -placement
    if {abs([join_latency $join] - $target) < abs($before - $target)} {
        incr slowed
    } else {
        $tap_buffer swapMaster $tap_master
        estimate_parasitics -placement
    }
}
puts "early joins given the small tap buffer: $slowed"

# ============================================================================
# Clock net rule
# ============================================================================

# Clock nets keep twice the spacing on M5 to M7. The width stays at the
# minimum, because the deck forbids even multiples of it (M5.W.3, M6.W.3,
# M7.W.3) and the LEF's width tables skip them.
create_ndr -name clock_spacing -spacing {M5 0.048 M6 0.064 M7 0.064}
assign_ndr -ndr clock_spacing -all_clocks

# ============================================================================
# Report
# ============================================================================

puts [format "%-14s %-9s %-52s %8s %8s %8s %6s" group clock macro intended target achieved error]
foreach join $joins {
    set group [dict get $join group]
    set achieved [join_latency $join]
    puts [format "%-14s %-9s %-52s %8.1f %8.1f %8.1f %6.1f" [dict get $group name] [dict get $group clock] \
              [[[lindex [dict get $join iterms] 0] getInst] getName] [dict get $group SS] [join_target $group] \
              $achieved [expr {$achieved - [join_target $group]}]]
}
foreach clock_name {core_clk msg_clk cfg_clk} {
    set values [register_latencies $clock_name]
    puts [format "clock %-9s %6d registers, latency min %6.1f mean %6.1f max %6.1f ps" $clock_name \
              [llength $values] [tcl::mathfunc::min {*}$values] \
              [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
report_worst_slack -max
report_worst_slack -min

connect_supplies
stage_end cts.odb
