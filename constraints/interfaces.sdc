# ----------------------------------------------------------------------------
# interfaces.sdc  Port budgets of the flit, message and register interfaces
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Flit input, fabric egress buffer next door
set flit_clock [at_mean_arrival $interface_clock(flit)]
set flit_inputs [get_ports {flit_in_*}]
set_input_delay  {*}$flit_clock -max 400 $flit_inputs
set_input_delay  {*}$flit_clock -min 40  $flit_inputs

# Flit output, line-side framer across a channel
set flit_outputs [get_ports {flit_out_*}]
set_output_delay {*}$flit_clock -max 500 $flit_outputs
set_output_delay {*}$flit_clock -min 0   $flit_outputs

# Message port
set msg_clock [at_mean_arrival $interface_clock(msg)]
set msg_inputs [get_ports {msg_in_valid msg_in_data[*]}]
set msg_outputs [get_ports msg_in_ready]
set_input_delay  {*}$msg_clock -max 900 $msg_inputs
set_input_delay  {*}$msg_clock -min 0   $msg_inputs
set_output_delay {*}$msg_clock -max 900 $msg_outputs
set_output_delay {*}$msg_clock -min 0   $msg_outputs

# Register port
set cfg_clock [at_mean_arrival $interface_clock(cfg)]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_clock -max 5000 $cfg_inputs
set_input_delay  {*}$cfg_clock -min 0    $cfg_inputs
set_output_delay {*}$cfg_clock -max 5000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0    $cfg_outputs
