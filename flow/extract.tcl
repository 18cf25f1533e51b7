# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database, for the stages after routing
# ----------------------------------------------------------------------------

# EXTRACT_DB names the routed database in the build folder and EXTRACT_SPEF
# the SPEF to write: eco_shift.odb (the ECO's route of the whole level) to
# eco_vt.spef, which the clock balance and the threshold-voltage swaps read,
# and eco_vt_shift.odb (after the swaps) to eco_nets.spef, which the
# clock-net ECO reads. The session writes no database: extract_parasitics
# rewrites each net's wire in its own order and drops the router's patch
# rectangles, so a database written after it streamed without them. In run
# f8 that gave 18,654 V1 enclosure markers and 11 missing wires at sign-off
# (runs/f8_release.rst).

source flow/open.tcl
stage_start extract

read_physical_views
foreach name {EXTRACT_DB EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "extract.tcl: $name is not set" }
}
read_db $build_dir/$::env(EXTRACT_DB)
set spef_file $build_dir/$::env(EXTRACT_SPEF)
file delete $spef_file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
puts [format "== extract done in %.1f s, wrote %s" $seconds $::env(EXTRACT_SPEF)]
