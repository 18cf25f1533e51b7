# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on the guides of global routing
# ----------------------------------------------------------------------------

# The guides come with the global route's database. The routed database is
# written as soon as the router ends, before any report.

source flow/open.tcl
stage_start detail_route

read_physical_views
read_db $build_dir/global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build_dir/reports

detailed_route -droute_end_iter 64 \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1

connect_supplies
stage_end routed.odb
