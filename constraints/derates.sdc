# ----------------------------------------------------------------------------
# derates.sdc  On-chip variation derates by corner
# ----------------------------------------------------------------------------

# Corner role
# Sign-off names the role or the corner, the flow sets ::flow_role.
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set timing_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
    set timing_role [dict get {SS slow WC slow TT typical TC typical FF fast BC fast} \
                         [string toupper $::env(SIGNOFF_CORNER)]]
} elseif {[info exists ::flow_role]} {
    set timing_role $::flow_role
} else {
    error "derates.sdc: no corner role (SIGNOFF_ROLE, SIGNOFF_CORNER or ::flow_role)"
}

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Macros
# The SRAMs have a typical view only. Their delays are scaled to the corner
# (1.3 at SS, 0.77 at FF) and then carry 5% OCV, or 10% at typical.
set macro_derate [dict get {
    slow    {0.90 1.365}
    typical {0.90 1.10}
    fast    {0.73 1.10}
} $timing_role]
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay [lindex $macro_derate 0] $macro_cells
set_timing_derate -late  -cell_delay [lindex $macro_derate 1] $macro_cells

# Macro setup and hold checks
# Scaled as the delays (1.3 at SS) with the OCV on top, and never taken below
# their typical values: at FF the typical view's 50 ps stands with 5% OCV.
# The late factor applies to setup checks and the early one to hold checks.
set macro_check_derate [dict get {
    slow    {1.365 1.365}
    typical {1.10  1.10}
    fast    {1.05  1.05}
} $timing_role]
set_timing_derate -early -cell_check [lindex $macro_check_derate 0] $macro_cells
set_timing_derate -late  -cell_check [lindex $macro_check_derate 1] $macro_cells
