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
set clock_ports     {clk hclk}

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

# NPC shapes of these cells leave a notch under 0.27 um (npc.2) beside some
# neighbours: conb_1 beside o21ai_0, and3_1 and a21boi_2, and and2_0 to the
# right of buf_1, clkbuf_1, o21ai_0, o21ai_1, a21boi_0, a32oi_1, a222oi_1 and
# a311oi_1 (scripts/npc_pairs.py over the cells of run signoff-04). Each gets
# one site free on both sides in every legalization.
set npc_padded_masters [list $tie_master sky130_fd_sc_hd__and2_0]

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

# ---------------------------------------------------------------- spare cells
# Revision B only (SPARE_CELLS=1; specification, section 16.9). A grid of
# sites, spare_columns across the core in every full band period clear of
# the SRAMs, used where each copy has spare_min_flops registers within the
# reach (half a column across, a period up and down). Each site holds one
# group a copy, on row spare_band_row (from 0) of that copy's band. A group:
# the logic below (master, count; the last one stands at the group's east
# end), one scan flip-flop with reset at one site in spare_flop_pitch, and
# two tie cells, one holding the spare inputs and one free.
set spare_cells         [setting SPARE_CELLS 0]
set spare_columns       20
set spare_band_row      2
set spare_min_flops     20
set spare_reach_x       126.0
set spare_reach_y       81.6
set spare_logic_mix     {
  sky130_fd_sc_hd__nand2_2 1  sky130_fd_sc_hd__nor2_2  1  sky130_fd_sc_hd__nand4_1 1
  sky130_fd_sc_hd__nor4_1  1  sky130_fd_sc_hd__a21o_2  2  sky130_fd_sc_hd__o21ai_2 1
  sky130_fd_sc_hd__mux2_2  1  sky130_fd_sc_hd__inv_2   1  sky130_fd_sc_hd__buf_4   1
}
set spare_flop          sky130_fd_sc_hd__sdfrtp_2
set spare_flop_pitch    3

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
set place_density       0.70
set scan_chains         8

# ---------------------------------------------------------------- timing repair
# Sign-off reads hold on extracted wires at three corners, and the estimates
# of placement miss some of the tree's skew. Hold is repaired with this much
# in hand at every corner, from the clock tree on.
set hold_margin         0.10

# Placement times ideal clocks and repairs to zero. From the clock tree on,
# setup is repaired with this much in hand, and hold repair may not take it:
# sign-off derates the copies' trees, which share no clock path, and a
# clean rebuild must not depend on a few picoseconds of placement.
set place_setup_margin  0.0
set setup_margin        0.35
set slew_margin         20

# ---------------------------------------------------------------- extraction
# Each corner is extracted with the kit's own rules for it: the slow corner
# with the largest wire resistance and capacitance, the fast one with the
# least. Each mode's scene of a corner then times that corner's file. A single
# nominal extraction read a 1 mm wire's slew about 20% short of the slow
# corner's (run route-10). Cut resistances come from the kit's nominal
# technology LEF, since the layout's LEF gives none.
set rc_rules_dir    $kit_dir/../libs.tech/openlane
set rc_corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set cut_lef_file    $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

proc set_cut_resistance {} {
  set channel [open $::cut_lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set count 0
  foreach line $lines {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line - name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE CUT ;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line - ohms]} {
      set db_layer [$tech findLayer $layer]
      if {$db_layer ne "NULL"} {
        $db_layer setResistance $ohms
        incr count
      }
    } elseif {[regexp {^\s*END (\S+)} $line - name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  # mcon, via, via2, via3 and via4
  if {$count != 5} { error "$count cut resistances read from $::cut_lef_file, not 5" }
}

# Writes PREFIX_CORNER.spef for each corner and times every scene with its
# corner's file.
proc extract_corners {prefix} {
  set_cut_resistance
  foreach {corner rules} $::rc_corner_rules {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef ${prefix}_$corner.spef
  }
  read_corner_spefs $prefix
}

proc read_corner_spefs {prefix} {
  foreach {mode file} $::mode_sdc_files {
    foreach corner $::corner_names {
      read_spef -corner ${mode}_$corner ${prefix}_$corner.spef
    }
  }
}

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

# ---------------------------------------------------------------- hooks
# A step that the router runs with options or commands of its own stands in
# a hook of that name; without one the step runs the plain commands.
set hooks_dir [setting HOOKS_DIR $project_dir/tools/hooks]

proc hook {name} {
  set file [file join $::hooks_dir $name.tcl]
  if {![file exists $file]} { return 0 }
  uplevel #0 [list source $file]
  return 1
}

# ---------------------------------------------------------------- corners and modes
# From the clock tree on, every stage times both modes at all three corners.
# The SRAM's typical view stands in at each corner, with the SDC's derates.
set corner_names    {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set shift_sdc_file  [setting SHIFT_SDC $project_dir/constraints/shift.sdc]
set mode_sdc_files  [list func $sdc_file shift $shift_sdc_file]

proc read_corner_views {} {
  foreach lef $::lef_files { read_lef $lef }
  read_liberty $::views_dir/${::sram_master}_TT_1p8V_25C.lib
  foreach corner $::corner_names {
    read_liberty $::kit_lib_dir/sky130_fd_sc_hd__$corner.lib
  }
}

proc read_modes {} {
  foreach {mode file} $::mode_sdc_files {
    read_sdc -mode $mode $file
  }
  foreach {mode file} $::mode_sdc_files {
    foreach corner $::corner_names {
      define_scene ${mode}_$corner -mode $mode -liberty [list \
        $::kit_lib_dir/sky130_fd_sc_hd__$corner.lib \
        $::views_dir/${::sram_master}_TT_1p8V_25C.lib]
    }
  }
}

# Constraints are read again once the tree stands, so that port budgets
# count from its mean arrival.
proc reread_modes {} {
  foreach {mode file} $::mode_sdc_files {
    read_sdc -mode $mode $file
  }
}

# The SDC's design-wide slew limit, read from the constraints of mode func.
proc sdc_max_transition {} {
  set channel [open [dict get $::mode_sdc_files func]]
  set text [read $channel]
  close $channel
  if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $text - limit]} {
    error "no design-wide set_max_transition in [dict get $::mode_sdc_files func]"
  }
  return $limit
}

# ---------------------------------------------------------------- held ports
# scan_en and scan_mode are held by case analysis in both modes, and the
# timer then gives the nets behind them no slew. Sign-off limits those slews
# all the same, so electrical repair and its report run with the two ports
# free, and the constraints are read again after them.
set held_ports {scan_en scan_mode}

proc free_held_ports {} {
  foreach {mode file} $::mode_sdc_files {
    set_mode $mode
    unset_case_analysis [get_ports $::held_ports]
  }
  set_mode [lindex $::mode_sdc_files 0]
}
