# ============================================================================
# config.tcl : layout settings by stage
# ============================================================================

# ---------------------------------------------------------------- design
# Paths count from the project's root; the environment may point elsewhere.
set flow_dir        [file dirname [file normalize [info script]]]
set project_dir     [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set design_name     uplink_decoder
set netlist_file    [setting NETLIST     $project_dir/build/synth/uplink_decoder.v]
set sdc_file        [setting SDC         $project_dir/build/synth/uplink_decoder.sdc]
set results_dir     [setting RESULTS_DIR $project_dir/build/layout]
file mkdir $results_dir

# ---------------------------------------------------------------- kit
set platform_dir    [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd
set kit_dir         [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set kit_lib_dir     $kit_dir/sky130_fd_sc_hd/lib
set sram_master     sky130_sram_1kbyte_1rw1r_32x256_8
set views_dir       [setting VIEWS_DIR $results_dir/views]

set lef_files [list \
  $platform_dir/lef/sky130_fd_sc_hd.tlef \
  $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
  $views_dir/$sram_master.lef]
set lib_files [list \
  $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $views_dir/${sram_master}_TT_1p8V_25C.lib]

set site_name       unithd
set tap_master      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master      sky130_fd_sc_hd__conb_1
set lockup_master   sky130_fd_sc_hd__dlxtn_1
set dont_use_cells  {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# ---------------------------------------------------------------- floorplan
set target_utilization  0.43
set die_aspect          4.0
set core_margin         10.0
set tap_distance        14.0
set min_channel         60.0
set macro_halo_x        10.0
set macro_halo_y        20.0

# Global routing cells are 15 met2 pitches (6.9 um). SRAM top edges 0.8 to
# 1.5 um above a cell line routed in earlier blocks, and 2.5 or 3.6 um
# overflowed.
set gcell_pitch         6.9
set sram_top_offset     0.8
set sram_top_offset_max 1.5

# Least distance from an SRAM ring bar to a rail of the other net: a via
# stack's met3 pad (0.19 um half width) and met3 spacing (0.3 um), with room.
set bar_rail_clearance  1.0

# ---------------------------------------------------------------- copy bands
set band_rows           6
set free_rows           4
set band_copies         {a b c}

# ---------------------------------------------------------------- pins
set pin_layer_vertical   met2
set pin_layer_horizontal met3
set north_pin_pitch      10.0
set corner_keepout       20.0

# ---------------------------------------------------------------- power grid
set rail_width          0.48
set strap_width         1.6
set strap_pitch         27.14
set strap_offset        13.57

# ---------------------------------------------------------------- routing layers
set min_routing_layer   met1
set max_routing_layer   met4
set min_clock_layer     met3

# ---------------------------------------------------------------- placement
set place_density       [setting PLACE_DENSITY 0.70]
set setup_margin        0.0
set scan_chains         8

# ---------------------------------------------------------------- views
proc read_views {} {
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::lib_files { read_liberty $lib }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} { return $site }
  }
  error "no site $name in the LEF"
}
