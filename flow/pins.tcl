# ----------------------------------------------------------------------------
# pins.tcl  Flit pins on the west and east edges, control pins north
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start pins

read_physical_views
read_db $build_dir/grid.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Supply strap intervals on one layer across an axis, in um, widened by the
# given clearance.
proc strap_intervals {layer_name axis clearance} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set intervals {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$axis eq "y"} {
                    lappend intervals [list [expr {[$box yMin] / double($dbu) - $clearance}] \
                                            [expr {[$box yMax] / double($dbu) + $clearance}]]
                } else {
                    lappend intervals [list [expr {[$box xMin] / double($dbu) - $clearance}] \
                                            [expr {[$box xMax] / double($dbu) + $clearance}]]
                }
            }
        }
    }
    return [lsort -unique $intervals]
}

# Track positions from low to high at the given pitch, clear of the intervals
proc free_slots {offset track_pitch step low high half_width intervals} {
    set slots {}
    set index [expr {int(ceil(($low - $offset) / $track_pitch))}]
    set index [expr {$step * int(ceil($index / double($step)))}]
    for {} {$offset + $index * $track_pitch <= $high} {incr index $step} {
        set position [expr {$offset + $index * $track_pitch}]
        set clear 1
        foreach interval $intervals {
            if {$position + $half_width > [lindex $interval 0] && $position - $half_width < [lindex $interval 1]} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend slots $position }
    }
    return $slots
}

# Evenly spread choice of count items from a list
proc spread {items count} {
    set total [llength $items]
    if {$count > $total} { error "spread: $count pins for $total slots" }
    set chosen {}
    for {set i 0} {$i < $count} {incr i} {
        lappend chosen [lindex $items [expr {int($i * $total / double($count))}]]
    }
    return $chosen
}

# Port names in pin order, buses from the most significant bit
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name || [string first "$name\[" $bterm_name] == 0} { lappend matched $bterm_name }
        }
        if {![llength $matched]} { error "no port $name" }
        lappend bits {*}[lsort -decreasing -dictionary $matched]
    }
    return $bits
}

# ============================================================================
# Flit edges
# ============================================================================

# Both edges use the same positions, so that each bit runs straight across.
# The sideband and the overhead lane (bytes 0 to 15, the top data bits) sit
# at the south end, just above the keep-out. M4 pins are 0.24 um apart (five
# tracks) and M6 pins 0.32 um (five tracks), the M6 ones clear of the straps.
set pin_length 0.5
set keepout_top 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keepout_top [expr {max($keepout_top, [$box yMax] / double($dbu))}]
}
set flit_low  [expr {$keepout_top + 2.0}]
set flit_high [expr {$height - 2.0}]

set m4_slots [free_slots 0.012 0.048 5 $flit_low $flit_high 0.012 {}]
set m6_slots [free_slots 0.016 0.064 5 $flit_low $flit_high 0.016 [strap_intervals M6 y 0.05]]

set sideband {valid frame_start row_start row odu}
set flit_bits [port_bits [concat [lmap name $sideband { string cat flit_in_ $name }] flit_in_data]]
set pin_count [llength $flit_bits]
set m4_count [expr {round($pin_count * [llength $m4_slots] / double([llength $m4_slots] + [llength $m6_slots]))}]
set m6_count [expr {$pin_count - $m4_count}]
set positions {}
foreach y [spread $m4_slots $m4_count] { lappend positions [list $y M4 0.024] }
foreach y [spread $m6_slots $m6_count] { lappend positions [list $y M6 0.032] }
set positions [lsort -real -index 0 $positions]
puts [format "flit pins      %d a edge from %.3f to %.3f um: %d on M4, %d on M6 (%d and %d slots)" \
          $pin_count $flit_low $flit_high $m4_count $m6_count [llength $m4_slots] [llength $m6_slots]]

foreach input_name $flit_bits position $positions {
    lassign $position y layer pin_width
    set output_name [string map {flit_in_ flit_out_} $input_name]
    place_pin -pin_name $input_name -layer $layer -location [list [expr {$pin_length / 2}] $y] \
        -pin_size [list $pin_length $pin_width]
    place_pin -pin_name $output_name -layer $layer -location [list [expr {$width - $pin_length / 2}] $y] \
        -pin_size [list $pin_length $pin_width]
}

# ============================================================================
# North edge
# ============================================================================

# Message pins west of the centre, above the FIFOs, then clocks, resets and
# test pins at the centre, then the register port. Pins are M4 bars across
# the margin, 0.432 um apart on M5 tracks clear of the M5 straps, so that
# each is reached from below. A bar across M4's direction may be at most
# 0.48 um long (M4.W.2) and no even multiple of the 24 nm minimum width
# (M4.W.3, which 0.432 um broke in run s2), so they are drawn 0.456 um deep.
set north_length 0.456
set north_slots [free_slots 0.012 0.048 9 [expr {$width * 0.1}] [expr {$width * 0.9}] 0.036 \
                     [strap_intervals M5 x 0.05]]
set centre_bits [port_bits {core_clk msg_clk cfg_clk core_rst_n msg_rst_n cfg_rst_n scan_en scan_mode scan_in scan_out}]
set west_bits   [port_bits {msg_in_valid msg_in_ready msg_in_data}]
set east_bits   [port_bits {cfg_req cfg_write cfg_ack cfg_addr cfg_wdata cfg_rdata}]

# The centre group is split around the middle slot
set middle [lsearch -real -sorted -bisect $north_slots [expr {$width / 2}]]
set first  [expr {$middle - [llength $centre_bits] / 2}]
set north_bits [concat $west_bits $centre_bits $east_bits]
set first [expr {$first - [llength $west_bits]}]
if {$first < 0 || $first + [llength $north_bits] > [llength $north_slots]} {
    error "north edge: [llength $north_bits] pins do not fit [llength $north_slots] slots"
}
foreach name $north_bits x [lrange $north_slots $first [expr {$first + [llength $north_bits] - 1}]] {
    place_pin -pin_name $name -layer M4 -location [list $x [expr {$height - $north_length / 2}]] \
        -pin_size [list 0.072 $north_length]
}
puts [format "north pins     %d from %.3f to %.3f um" [llength $north_bits] \
          [lindex $north_slots $first] [lindex $north_slots [expr {$first + [llength $north_bits] - 1}]]]

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] not placed" }
}

stage_end floorplan.odb
