# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start global_place

read_physical_views
read_timing_views slow
read_db $build_dir/floorplan.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_dont_use $repair_dont_use

# Every endpoint is constrained and every clock reaches its registers
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "check_setup found unconstrained or unclocked logic"
}

# The cells fill about 40% of the free area, so the target density
# keeps each unit's logic together next to its macros and pins.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

connect_supplies
stage_end global_place.odb
