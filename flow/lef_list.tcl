# ----------------------------------------------------------------------------
# lef_list.tcl  Prints the LEF files of the flow on one line
# ----------------------------------------------------------------------------

source flow/platform.tcl
puts [join [concat $tech_lef [cell_lefs] [macro_lefs]] " "]
