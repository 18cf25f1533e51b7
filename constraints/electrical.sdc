# ----------------------------------------------------------------------------
# electrical.sdc  Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports {flit_out_*}]
