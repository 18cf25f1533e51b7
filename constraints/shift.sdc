# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================

# One tester clock drives all three clock ports in shift.
create_clock -name scan_clk -period 10000 [get_ports {core_clk msg_clk cfg_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ============================================================================
# Test ports
# ============================================================================

# Shift mode holds scan enable and test mode asserted.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

source $constraints_dir/electrical.sdc
source $constraints_dir/derates.sdc

# ============================================================================
# Interfaces
# ============================================================================

set interface_clock(flit) scan_clk
set interface_clock(msg)  scan_clk
set interface_clock(cfg)  scan_clk
source $constraints_dir/interfaces.sdc

# Scan ports
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_clock -max 2500 $scan_inputs
set_input_delay  {*}$scan_clock -min 0    $scan_inputs
set_output_delay {*}$scan_clock -max 2500 $scan_outputs
set_output_delay {*}$scan_clock -min 0    $scan_outputs

# ============================================================================
# Resets
# ============================================================================

set reset_bound(core_rst_n) 10000
set reset_bound(msg_rst_n)  10000
set reset_bound(cfg_rst_n)  10000
source $constraints_dir/resets.sdc
