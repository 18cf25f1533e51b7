# ----------------------------------------------------------------------------
# repair.tcl  Port buffers, electrical repair and setup repair
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start repair

read_physical_views
read_timing_views slow
read_db $build_dir/scan_stitch.odb
read_constraints constraints/func.sdc
set_wire_parasitics
set_dont_use $repair_dont_use
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out the test ports held by case analysis, so those get
# their buffers by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port_name {scan_en scan_mode} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
}

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

connect_supplies
stage_end repaired.odb
