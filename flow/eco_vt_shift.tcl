# ----------------------------------------------------------------------------
# eco_vt_shift.tcl  Threshold-voltage swaps for hold in mode shift
# ----------------------------------------------------------------------------

set vt_mode shift
source flow/eco_vt.tcl
