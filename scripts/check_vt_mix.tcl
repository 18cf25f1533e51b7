# ----------------------------------------------------------------------------
# check_vt_mix.tcl  SLVT share of the standard cells
# ----------------------------------------------------------------------------

# Cells are counted by instance, taps and filler aside. A cell of no known
# Vt fails the check.

source flow/platform.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/routed.odb"}]
set limit_pct 32.0

read_lef $tech_lef
foreach lef [concat [cell_lefs] [macro_lefs]] { read_lef $lef }
read_db $check_db

set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
        error "[$inst getName] is a [$master getName] of no known Vt"
    }
    dict incr counts $vt
    incr total
}
if {!$total} { error "no standard cells in $check_db" }

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, SLVT %d (%.2f%%, limit %.0f%%), RVT %d" $total \
          [dict get $counts L] [dict get $counts SL] $share $limit_pct [dict get $counts R]]
if {$share > $limit_pct} {
    puts "VT MIX CHECK FAILED"
    exit 1
}
puts "vt mix check passed"
