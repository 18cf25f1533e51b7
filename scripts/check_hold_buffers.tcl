# ----------------------------------------------------------------------------
# check_hold_buffers.tcl  Hold-buffer area against standard-cell area
# ----------------------------------------------------------------------------

# The flow names every buffer that hold repair inserts hold_*. Standard-cell
# area leaves out macros, taps and filler.

source flow/platform.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/routed.odb"}]
set limit_pct 10.0

read_lef $tech_lef
foreach lef [concat [cell_lefs] [macro_lefs]] { read_lef $lef }
read_db $check_db

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold_* [$inst getName]]} {
        if {![regexp {^BUF} [$master getName]]} { error "hold_ instance [$inst getName] is a [$master getName]" }
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0} { error "no standard cells in $check_db" }

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, area %.1f um2 of %.1f um2 standard-cell area (%.2f%%, limit %.0f%%)" \
          $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
    puts "HOLD BUFFER CHECK FAILED"
    exit 1
}
puts "hold buffer check passed"
