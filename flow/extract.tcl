# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed level, for the swap stages
# ----------------------------------------------------------------------------

# The level is routed for the last time by the ECO's shift session. This
# session extracts it and writes the SPEF that the clock balance and the
# threshold-voltage swaps read, and writes no database: extract_parasitics
# rewrites each net's wire in its own order and drops the router's patch
# rectangles, so a database written after it streamed without them. In run
# f8 that gave 18,654 V1 enclosure markers and 11 missing wires at sign-off
# (runs/f8_release.rst).

source flow/open.tcl
stage_start extract

read_physical_views
read_db $build_dir/eco_shift.odb
set spef_file $build_dir/eco_vt.spef
file delete $spef_file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
puts [format "== extract done in %.1f s, wrote eco_vt.spef" $seconds]
