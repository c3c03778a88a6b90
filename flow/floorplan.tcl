# ============================================================================
# floorplan.tcl : outline, SRAMs, pins, taps, grid, scan cells, bands
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/scan_cells.tcl
source $flow_dir/copies.tcl

# ---------------------------------------------------------------- design
exec tclsh $flow_dir/macro_views.tcl \
  $kit_dir/sky130_sram_macros/lef/$sram_master.lef \
  $kit_dir/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib $views_dir
read_views
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file
set_dont_use $dont_use_cells

# ---------------------------------------------------------------- outline
# The frozen outline is used once it exists; until then it is sized from the
# netlist and written to the results for freezing.
if {[file exists $flow_dir/outline.tcl]} {
  source $flow_dir/outline.tcl
  puts "floorplan: frozen outline"
} else {
  source $flow_dir/outline_size.tcl
}
initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area_box
source $platform_dir/make_tracks.tcl

# ---------------------------------------------------------------- SRAMs and pins
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ---------------------------------------------------------------- power grid
source $flow_dir/pdn.tcl

# ---------------------------------------------------------------- scan cells and copy bands
source $flow_dir/scan_swap.tcl
source $flow_dir/bands.tcl

# ---------------------------------------------------------------- save
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
report_design_area
write_db  $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
