# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis to ASAP7 LVT and SLVT cells
# ----------------------------------------------------------------------------

yosys -import
package require json
source flow/platform.tcl

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# Liberty views
# Flops and clock buffers come from the first Vt listed, and ABC may pick
# SLVT gates besides. The ICG cell is RVT, so that library is read too.
set synth_tags [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "L SL"}]
set map_libs  [cell_libs SS $synth_tags]
foreach lib [concat [cell_libs SS] [macro_libs]] {
    read_liberty -lib -overwrite $lib
}
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# Read the RTL
# The stores are macros, so no array is inferred as memory. An array whose
# elements sit on different gated clocks (the delay stages) would otherwise
# stay an unmapped memory.
set slang_args [list -D SYNTHESIS --top $top --compat=vcs --ignore-assertions --keep-hierarchy --no-implicit-memories \
                    --blackboxed-module clock_gate]
foreach dir [expr {[dict exists $design inc] && [dict get $design inc] ne "null" ? [dict get $design inc] : {}}] {
    lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# Clock gates
# The wrapper's behavioural latch is replaced by the kit's ICG, test enable on SE.
techmap -map flow/clock_gate.v
if {[llength [split [string trim [tee -q -s result.string select -list t:clock_gate]]]]} {
    error "clock_gate instances left after mapping"
}

# Generic synthesis
synth -top $top -flatten -noabc
chformal -remove
opt -purge

# Register names
# Each flop takes the name of the register bit it drives, so that later
# stages and the equivalence check find it.
splitnets
yosys rename -wire t:\$_*DFF* t:\$_DLATCH*

# Flops and gates
file mkdir $build_dir/synth
dfflibmap -liberty [lindex [cell_libs SS [lindex $synth_tags 0]] end] {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/synth/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set clock_period [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : 1000}]
abc -script flow/abc.script {*}[concat {*}[lmap lib $map_libs { list -liberty $lib }]] \
    {*}$dont_use_args -constr $constraint_file -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Reports and netlist
file mkdir $build_dir/reports
tee -o $build_dir/reports/synth_check.rpt check
tee -o $build_dir/reports/synth_stat.rpt stat {*}[concat {*}[lmap lib [concat [cell_libs SS] [macro_libs]] { list -liberty $lib }]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth/$top.v
