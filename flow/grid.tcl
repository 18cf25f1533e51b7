# ----------------------------------------------------------------------------
# grid.tcl  Power grid: rails, M5/M6 mesh and M7 supply straps
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start grid

read_physical_views
read_db $build_dir/macros.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The chip feeds the M7 straps, which carry the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, and pdngen's default array puts them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# Macro grid
# ============================================================================

# The SRAMs' supply pins are M4 bars, joined by the core's M5 straps that
# run over them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram_256x128} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

# The keep-out's routing obstructions end 54 nm short of its north edge,
# too close for the via stack from the rail on that edge up to M5, so the
# rail of the first row above the keep-out had no via east of x = 141 um
# (run s1: VSS 3.65% there). They are pulled 0.27 um further south while
# the grid is built and restored after it, so that the straps end just
# inside the keep-out and no signal wire can enter it.
set keepout_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout_obstructions [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
foreach obstruction $keepout_obstructions {
    lassign $obstruction layer x0 y0 x1 y1
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 [expr {$y1 - 270}]
}

pdngen

foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
foreach obstruction $keepout_obstructions {
    odb::dbObstruction_create $block {*}$obstruction
}

# ============================================================================
# Checks
# ============================================================================

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
connect_supplies

stage_end grid.odb
