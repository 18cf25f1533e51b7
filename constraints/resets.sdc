# ----------------------------------------------------------------------------
# resets.sdc  Asynchronous reset inputs
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously into its domain's reset synchronizer
# and released through its two stages. A port has no clock, so its assertion
# is bounded by the mode's figure for the domain, with no hold relation.

# core_rst_n assertion into the core_clk reset synchronizer
set_max_delay $reset_bound(core_rst_n) -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous: no hold relation
set_false_path -hold -from [get_ports core_rst_n]

# msg_rst_n assertion into the msg_clk reset synchronizers
set_max_delay $reset_bound(msg_rst_n) -ignore_clock_latency -from [get_ports msg_rst_n]
# msg_rst_n is asynchronous: no hold relation
set_false_path -hold -from [get_ports msg_rst_n]

# cfg_rst_n assertion into the cfg_clk reset synchronizer
set_max_delay $reset_bound(cfg_rst_n) -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous: no hold relation
set_false_path -hold -from [get_ports cfg_rst_n]
