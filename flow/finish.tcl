# ----------------------------------------------------------------------------
# finish.tcl  Filler, final database and GDS
# ----------------------------------------------------------------------------

source flow/open.tcl
stage_start finish

read_physical_views
read_db $build_dir/eco_hold.odb
set final_dir $build_dir/final
file mkdir $final_dir

# ============================================================================
# Filler
# ============================================================================

# Every row is filled and the taps stay, as the deck expects. The filler of
# each Vt goes next to cells of its own implant.
set filler_cells [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
filler_placement $filler_cells
check_placement -verbose
connect_supplies

write_def $final_dir/ohp_slice.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $final_dir/ohp_slice.v

# ============================================================================
# GDS
# ============================================================================

# The platform's layer file names its LEF relative to the DEF, so a run-time
# copy lists every LEF by its full path; otherwise the stream loses its vias.
set technology_file $final_dir/asap7.lyt
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries [lmap lef [concat $tech_lef [cell_lefs] [macro_lefs]] { string cat "<lef-files>$lef</lef-files>" }]
regsub {<lef-files>[^<]*</lef-files>} $technology [join $lef_entries "\n   "] technology
set channel [open $technology_file w]
puts -nonewline $channel $technology
close $channel

# The SRAMs are abstracts with no layout, so their cells stay empty in the
# stream; any other empty cell stops it.
set cell_gds [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {^(fakeregfile_128x64|fakeram_256x128)$}
exec klayout -zz -rd tech_file=$technology_file -rd layer_map= -rd in_def=$final_dir/ohp_slice.def \
    -rd design_name=ohp_slice -rd in_files=[join $cell_gds " "] -rd seal_file= \
    -rd out_file=$final_dir/ohp_slice.gds -r $::env(FLOW_HOME)/util/def2stream.py \
    >@ stdout 2>@ stderr

# The stream writer stamps the library and each cell with the time of
# writing; with the dates cleared, the same database gives the same GDS
# bytes in every run (flow/gds_dates.py).
exec python3 flow/gds_dates.py $final_dir/ohp_slice.gds >@ stdout 2>@ stderr
puts "wrote $final_dir/ohp_slice.gds"

stage_end final/ohp_slice.odb
