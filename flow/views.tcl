# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database, one corner a session
# ----------------------------------------------------------------------------

# VIEW_CORNER (slow, typical or fast) picks the corner of the Liberty model
# and the SPEF. With several corners loaded, the fast model would get the
# slow clock-to-output, so make runs this script once a corner.
# VIEW_MODE=shift writes only the shift mode's SDC.

source flow/open.tcl
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set suffix [dict get $corner_suffix $corner]
stage_start views_${mode}_$suffix

read_physical_views
read_timing_views $corner
read_db $build_dir/final/ohp_slice.odb
set view_dir $build_dir/views
file mkdir $view_dir

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, used at every corner.
read_constraints constraints/$mode.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $view_dir/ohp_slice_$suffix.spef
write_spef $spef_file
read_spef $spef_file

# With the tree built, the port budgets move to the mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc

if {$mode eq "shift" || $corner eq "slow"} {
    write_sdc -no_timestamp $view_dir/ohp_slice_$mode.sdc
}
if {$mode eq "shift"} {
    puts "wrote ohp_slice_shift.sdc"
    exit
}

# ============================================================================
# Timing model
# ============================================================================

# The model is written with ideal input drivers, because write_timing_model
# would count the SDC's driving cell into every arc and the integration adds
# its own drivers.
set_drive 0 [all_inputs]
write_timing_model -library_name ohp_slice_$suffix -cell_name ohp_slice $view_dir/ohp_slice_$suffix.lib
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Corner-free views
# ============================================================================

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ohp_slice.lef
    set fill_and_taps [concat $tap_cell {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
    write_verilog -remove_cells $fill_and_taps $view_dir/ohp_slice.v
}
puts "views for $suffix written to $view_dir"
