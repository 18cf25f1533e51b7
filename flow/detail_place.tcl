# ----------------------------------------------------------------------------
# detail_place.tcl  Legalization and placement checks
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start detail_place

read_physical_views
read_timing_views slow
read_db $build_dir/repaired.odb
read_constraints constraints/func.sdc
set_wire_parasitics

detailed_placement
optimize_mirroring

# Legalization moves cells by a few microns and costs some setup slack. A
# second setup repair wins it back, and its new cells are legalized in turn.
set_dont_use $repair_dont_use
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

connect_supplies
write_def $build_dir/placed.def
stage_end placed.odb
