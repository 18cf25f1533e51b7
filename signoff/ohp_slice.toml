# ----------------------------------------------------------------------------
# ohp_slice.toml  Sign-off configuration of the slice
# ----------------------------------------------------------------------------

include = ["signoff/ohp_slice.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# The database may be pointed at an earlier stage for a trial run
[vars]
layout = "build/flow/final/ohp_slice"

[files]
synth = "build/flow/synth/ohp_slice.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# Structure

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]",
          "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
          "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every register holds at most eight bits; the upper write data bits are ignored as the register map says"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "msg_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through two flops of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_msg_port.*write_gray*", "u_msg_port.*release_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing a step"

[[crossing]]
scheme = "reset"
from   = ["msg_reset"]
reason = "the message domain's reset is carried to the FIFO read side through two core_clk flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request*", "u_cfg_port.core_busy*", "u_cfg_port.core_done*"]
reason = "four-phase handshake levels, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.held_*", "u_cfg_port.read_hold*"]
reason = "register address, data and read data, held stable while the handshake level that enables their capture crosses"
