# ============================================================================
# handoff.tcl : abstract LEF and one corner's timing view
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set handoff_dir [setting HANDOFF_DIR $project_dir/build/handoff]
set corner      [setting CORNER [lindex $corner_names 0]]
file mkdir $handoff_dir

# ---------------------------------------------------------------- design at one corner
# The cell library comes first, so that the view takes its operating
# conditions. A session holds one corner only. With several loaded, every view would take
# the slow corner's clock-to-output and hide hold misses at the top.
foreach lef $lef_files { read_lef $lef }
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $views_dir/${sram_master}_TT_1p8V_25C.lib
read_db $results_dir/final.odb

# The view's constraints leave out the driving cell, which the timing model
# would otherwise count into every input arc.
set ::clock_tree_built 1
read_sdc $handoff_dir/view.sdc
read_spef $results_dir/final_$corner.spef

# ---------------------------------------------------------------- timing view
write_timing_model -library_name uplink_decoder_$corner -cell_name uplink_decoder \
  $handoff_dir/uplink_decoder_$corner.lib

# ---------------------------------------------------------------- abstract
# Every layer up to met4 is taken whole, so the chip routes over the block on
# met5 alone and reaches the pins from above.
if {$corner eq [lindex $corner_names 0]} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/uplink_decoder.lef
}
