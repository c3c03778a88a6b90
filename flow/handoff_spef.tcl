# ============================================================================
# handoff_spef.tcl : one corner's parasitics as sign-off extracts them
# ============================================================================
# OpenROAD runs this step, not the router: the router's own extraction of the
# final layout held 6.5% more capacitance than sign-off's, and the hand-off
# parasitics must be sign-off's.

source [file join [file dirname [info script]] config.tcl]

set handoff_dir [setting HANDOFF_DIR $project_dir/build/handoff]
set corner      [setting CORNER [lindex $corner_names 0]]
file mkdir $handoff_dir

# ---------------------------------------------------------------- final layout
# OpenROAD can't read the router's database, so it reads the DEF, as sign-off
# does.
foreach lef $lef_files { read_lef $lef }
read_def $results_dir/final.def

# ---------------------------------------------------------------- extraction
set_cut_resistance
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.[dict get $rc_corner_rules $corner].calibre
write_spef $handoff_dir/${design_name}_$corner.spef
