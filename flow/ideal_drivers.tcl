# ----------------------------------------------------------------------------
# ideal_drivers.tcl  Constraints without the ports' driving cells
# ----------------------------------------------------------------------------

# Sourced by flow/views.tcl and scripts/port_timing.tcl. write_timing_model
# counts an input's driving cell into every arc from that input, the clock
# ports' among them, and the chip brings its own drivers. OpenSTA has no
# command that takes a driving cell away, and set_drive leaves it in force,
# so read_constraints_ideal reads the SDC with set_driving_cell set aside
# and counts the commands that it skipped.

proc read_constraints_ideal {sdc} {
    set ::skipped_driving_cells 0
    rename ::set_driving_cell ::ideal_set_driving_cell
    proc ::set_driving_cell {args} { incr ::skipped_driving_cells }
    set failed [catch { read_constraints $sdc } message options]
    rename ::set_driving_cell {}
    rename ::ideal_set_driving_cell ::set_driving_cell
    if {$failed} { return -options $options $message }
    if {!$::skipped_driving_cells} { error "read_constraints_ideal: $sdc sets no driving cell to skip" }
    puts "ideal drivers: $::skipped_driving_cells set_driving_cell commands of $sdc skipped"
}
