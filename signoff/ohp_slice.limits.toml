# ohp_slice: the specification's limits for sign-off

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signal on M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 3.0  # 1R1W context and BIP stores; the FIFOs share this master
macro_mw.fakeram_256x128 = 4.0     # APS table and GCC queues

# Clocks, mode func

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["msg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Clock, mode shift: one scan clock on all three clock ports

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, both modes

[[timing.port]]
name = ["flit_in_*"]
modes = ["func", "shift"]
input_ns = [0.040, 0.400]          # fabric egress buffer next door

[[timing.port]]
name = ["flit_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.500]           # line-side framer across a channel

[[timing.port]]
name = ["msg_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test ports, mode shift

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads, every mode

[[timing.port]]
name = ["flit_out_*"]
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput and latency, from the workload bench

[[goal]]
figure = "bench_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline, from the frozen netlist at 52% starting utilization and an aspect
# of 1.5: 176.688 um wide by 265.680 um tall

[[goal]]
figure = "die_area_um2"
max = 46943
