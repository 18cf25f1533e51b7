# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name msg_clk  -period 2000  [get_ports msg_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 60  [get_clocks msg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk msg_clk cfg_clk}]

# ============================================================================
# Test ports
# ============================================================================

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

source $constraints_dir/electrical.sdc
source $constraints_dir/derates.sdc

# ============================================================================
# Interfaces
# ============================================================================

set interface_clock(flit) core_clk
set interface_clock(msg)  msg_clk
set interface_clock(cfg)  cfg_clk
source $constraints_dir/interfaces.sdc

# Scan data ports are timed like any clocked port, each against the clock of
# its chain (chain 0 on cfg_clk, chain 1 on msg_clk, the rest on core_clk),
# and are then excepted.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
foreach {clock_name bits} {cfg_clk {0} msg_clk {1} core_clk {2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    set chain_clock [at_mean_arrival $clock_name]
    set chain_inputs  [get_ports [lmap bit $bits { string cat "scan_in\[$bit\]" }]]
    set chain_outputs [get_ports [lmap bit $bits { string cat "scan_out\[$bit\]" }]]
    set_input_delay  {*}$chain_clock -max 500 $chain_inputs
    set_input_delay  {*}$chain_clock -min 0   $chain_inputs
    set_output_delay {*}$chain_clock -max 500 $chain_outputs
    set_output_delay {*}$chain_clock -min 0   $chain_outputs
}

# Scan data in carries no functional data: the tester drives it only in shift mode.
set_false_path -from $scan_inputs
# Scan data out carries no functional data: the tester reads it only in shift mode.
set_false_path -to $scan_outputs

# ============================================================================
# Clock crossings
# ============================================================================

# The three functional clocks are asynchronous. Every crossing goes through a
# two-stage synchronizer or a Gray-coded FIFO pointer, so each is bounded by the
# smaller of the two periods, and no hold relation exists between the clocks.

# FIFO write pointer and message status into core_clk, bound at core_clk's period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks msg_clk] -to [get_clocks core_clk]
# FIFO read pointer back into msg_clk, bound at core_clk's period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks msg_clk]
# Asynchronous clocks: no hold relation from msg_clk to core_clk
set_false_path -hold -from [get_clocks msg_clk] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation from core_clk to msg_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks msg_clk]

# Register port request and write data into core_clk, bound at core_clk's period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Register port read data and acknowledge into cfg_clk, bound at core_clk's period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Asynchronous clocks: no hold relation from cfg_clk to core_clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation from core_clk to cfg_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# ============================================================================
# Resets
# ============================================================================

set reset_bound(core_rst_n) 1000
set reset_bound(msg_rst_n)  2000
set reset_bound(cfg_rst_n)  10000
source $constraints_dir/resets.sdc
