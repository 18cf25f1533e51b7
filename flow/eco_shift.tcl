# ----------------------------------------------------------------------------
# eco_shift.tcl  Hold repair in mode shift on the func ECO's database
# ----------------------------------------------------------------------------

set eco_mode shift
source flow/eco.tcl
