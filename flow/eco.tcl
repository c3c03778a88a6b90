# ============================================================================
# eco.tcl : port buffers and timing repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/copies.tcl
source $project_dir/scripts/clock_report.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ---------------------------------------------------------------- settings
# Capacity taken off each layer for global routing, as in route.tcl
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_margin    30
set diode_master      sky130_fd_sc_hd__diode_2
set filler_masters    {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set port_buffer       sky130_fd_sc_hd__buf_4
set eco_cap_margin    20

# ---------------------------------------------------------------- design
read_corner_views
read_db $results_dir/routed.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

read_corner_spefs $results_dir/routed
report_stage_timing eco_start

# ---------------------------------------------------------------- unbuffered outputs
# Sign-off takes a buffer or an inverter as the driver of an output. Ports
# driven by tie cells never switch and are left alone.
set block [ord::get_db_block]

proc is_port_driver {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp)_[0-9]+$} [$master getName]]
}

proc unbuffered_outputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] ne $::tie_master && ![is_port_driver $master]} { lappend ports $bterm }
    }
  }
  return $ports
}

set bare_ports [unbuffered_outputs]
set report [open $reports_dir/eco_port_buffers.rpt w]
foreach bterm $bare_ports {
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend cells "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
  }
  puts $report "[$bterm getName]: [join $cells {, }]"
}
close $report

# ---------------------------------------------------------------- edit session
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Each buffer drives its port alone and stands at the port's pin, so the
# driver and its other loads keep the long wire.
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset 2.0
set new_cells {}
set touched_nets {}
foreach bterm $bare_ports {
  set name  [$bterm getName]
  set port  [get_ports $name]
  if {[llength $port] != 1} { error "eco: port $name not found by the timer" }
  set box   [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + $inset), [$core xMax] / double($dbu) - $inset)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + $inset), [$core yMax] / double($dbu) - $inset)}]
  set buffer [insert_buffer -load_pins $port -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  set inst [$block findInst [get_full_name $buffer]]
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched_nets $net }
  }
}
puts "eco: [llength $new_cells] outputs got a buffer"

puts "eco: [group_copies] cells joined their copy's bands"

# ---------------------------------------------------------------- placement
# Every other cell is locked, so legalization moves only the port buffers.
set movable [dict create]
foreach inst $new_cells { dict set movable $inst 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach inst [lrange $new_cells 0 [expr {[llength $bare_ports] - 1}]] {
  set origin [$inst getOrigin]
  puts [format "eco: %s at %.2f %.2f" [$inst getName] \
    [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
}

# ---------------------------------------------------------------- wires of touched nets
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc           $reports_dir/eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas $diode_master -ratio_margin $antenna_margin
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc           $reports_dir/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1
  set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]
}
puts "eco: $antennas antenna violations after detailed route"

# ---------------------------------------------------------------- repair on the routed wires
# Setup, slew and load are repaired on the slow corner's extracted wires in
# rounds, each routed and extracted again, and a round that loses is undone.
# Sign-off read 0.79 ns of slew on a 1.6 mm net that the global routes had
# met (run route-09), and it reads the slew of a long wire about 20% slower
# than the router's timer on the same parasitics, so slews are repaired with
# 20% in hand. Repairs made in one pass before routing, with every other cell
# locked, took detours on their new wires and lost up to 3.4 ns of setup (run
# route-10). Setup is repaired to 0 on the slow corner's extraction, which
# reads about 0.3 ns under sign-off on these layouts (run route-10). Hold is left
# as routed: hold cells added here left slews over the limit on long wires
# (run route-09). The hook holds the router's own command for the rounds;
# without it the stage leaves the layout as routed.
set_cut_resistance
set eco_rc_rules $rc_rules_dir/rules.openrcx.sky130A.[dict get $rc_corner_rules [lindex $corner_names 0]].calibre
set eco_slew_margin 20
if {![hook eco_repair]} {
  puts "eco: no repair hook, the routed layout is left as it is"
}
puts "eco: [group_copies] cells joined their copy's bands after the routed repair"

# ---------------------------------------------------------------- nets split for OpenROAD's slews
# The router's timer read 0.37 ns at a buffer input where sign-off read
# 0.85 ns on the same parasitics: it counts less of a long resistive wire's
# load at the driver (run route-10). OpenROAD's timer reads the layout here
# at the slow corner with the held ports free (scripts/slew_list.tcl), and
# each net with a pin over the share below of the SDC's limit is mended in
# one of two ways. A buffer or an inverter of drive 1 or 2 whose loads all
# lie within 200 um is sized up one step: one buf_1 read 0.68 ns at its
# output, and 1.26 ns once a buf_8 stood on its short wire, while a buf_8 on
# its input loaded the gate before it to 1.24 ns (run route-10). Any other net
# gets a buf_8 halfway between its driver and the middle of its loads, which
# mended the three pins that sign-off read over the limit. OpenROAD's timer
# read those three pins within 0.01 ns of sign-off on the flow's extraction,
# so 5% is kept in hand: at 10%, two pins at 0.68 ns were mended into 1.16 ns
# on a gate whose neighbourhood is full (run route-10). The changed cells
# are legalized with every other cell locked and their nets routed again, in
# up to three rounds; a fourth reading is reported.
set split_share  0.95
set split_buffer sky130_fd_sc_hd__buf_8
set short_net    200.0
set split_dir    $results_dir/eco_slews
file mkdir $split_dir

proc openroad_slew_pins {round} {
  set def  $::split_dir/round_$round.def
  set spef $::split_dir/round_$round.spef
  set list $::split_dir/round_$round.txt
  write_def $def
  define_process_corner -ext_model_index 0 [lindex $::corner_names 0]
  extract_parasitics -ext_model_file $::eco_rc_rules
  write_spef $spef
  set ::env(SLEW_DEF)   $def
  set ::env(SLEW_SPEF)  $spef
  set ::env(SLEW_LEFS)  $::lef_files
  set ::env(SLEW_LIBS)  [list $::kit_lib_dir/sky130_fd_sc_hd__[lindex $::corner_names 0].lib \
                              $::views_dir/${::sram_master}_TT_1p8V_25C.lib]
  set ::env(SLEW_SDC)   [dict get $::mode_sdc_files func]
  set ::env(SLEW_HELD)  $::held_ports
  set ::env(SLEW_LIMIT) [sdc_max_transition]
  set ::env(SLEW_SHARE) $::split_share
  set ::env(SLEW_OUT)   $list
  exec openroad -no_splash -exit $::project_dir/scripts/slew_list.tcl > $::split_dir/round_$round.log 2>@1
  set channel [open $list]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { lappend pins [lindex $line 0] }
  }
  close $channel
  return $pins
}

proc split_net {sta_net} {
  set net [[ord::get_db_block] findNet [get_full_name $sta_net]]
  if {$net eq "NULL"} { error "eco: net [get_full_name $sta_net] not in the database" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set driver ""
  set loads 0
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    set xy [$iterm getAvgXY]
    if {![lindex $xy 0]} { error "eco: a pin of [$net getName] has no shape" }
    if {[$iterm isOutputSignal]} {
      set driver $xy
    } else {
      incr loads
      set sx [expr {$sx + [lindex $xy 1]}]
      set sy [expr {$sy + [lindex $xy 2]}]
    }
  }
  set load_pins {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "input"} { lappend load_pins $pin }
  }
  if {$driver eq "" || $loads == 0 || [llength $load_pins] != $loads} {
    puts "eco: net [$net getName] has a port or no cell driver and is left as it is"
    return ""
  }
  set x [expr {([lindex $driver 1] + $sx / $loads) / 2.0 / $dbu}]
  set y [expr {([lindex $driver 2] + $sy / $loads) / 2.0 / $dbu}]
  set buffer [insert_buffer -load_pins $load_pins -buffer_cell $::split_buffer -location [list $x $y] \
    -buffer_name slew_split -net_name slew_split_net]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# The same cell one step stronger, for a buffer or an inverter of drive 1 or 2.
proc stronger_driver {master} {
  if {![regexp {^(sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv))_([12])$} $master - stem kind drive]} { return "" }
  return ${stem}_[expr {2 * $drive}]
}

# Longest distance, in um, from the net's driver to one of its loads.
proc net_reach {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points {}
  set driver ""
  foreach iterm [$net getITerms] {
    set xy [$iterm getAvgXY]
    if {[$iterm isOutputSignal]} { set driver $xy } else { lappend points $xy }
  }
  if {$driver eq ""} { return 1e9 }
  set reach 0.0
  foreach xy $points {
    set d [expr {(abs([lindex $xy 1] - [lindex $driver 1]) + abs([lindex $xy 2] - [lindex $driver 2])) / double($dbu)}]
    if {$d > $reach} { set reach $d }
  }
  return $reach
}

# Repair puts repeaters where their wires went round, and a repeater on one
# copy's reset or clock tree then joins that copy's group wherever it stands.
# Such a cell is legalized into its bands with the split cells of the round.
proc cells_outside_regions {} {
  set outside {}
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} { continue }
    set box [$inst getBBox]
    set inside 0
    foreach region [[$group getRegion] getBoundaries] {
      if {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax] &&
          [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]} { set inside 1; break }
    }
    if {!$inside} { lappend outside $inst }
  }
  return $outside
}

for {set round 1} {$round <= 4} {incr round} {
  set pins [openroad_slew_pins $round]
  puts "eco: round $round, [llength $pins] pins over [expr {$split_share * 100}]% of the slew limit by OpenROAD's timer"
  if {[llength $pins] == 0 && [llength [cells_outside_regions]] == 0} { break }
  if {$round == 4} {
    puts "eco: left over the share after three rounds: [join $pins {, }]"
    break
  }
  set nets [dict create]
  foreach pin $pins {
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $sta_pin] != 1} {
      puts "eco: $pin is no cell pin and is left as it is"
      continue
    }
    set net [get_nets -of_objects $sta_pin]
    if {[llength $net] != 1} { error "eco: no net found for $pin" }
    dict set nets [get_full_name $net] $net
  }
  remove_fillers
  global_route -start_incremental
  set split_cells {}
  set split_nets {}
  dict for {name net} $nets {
    set inst ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "output"} { continue }
      set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$driver eq "NULL" || [$driver isDoNotTouch]} { continue }
      set master [stronger_driver [[$driver getMaster] getName]]
      if {$master ne "" && [net_reach [$block findNet [get_full_name $net]]] <= $short_net} {
        replace_cell [get_cells -of_objects $pin] $master
        set inst $driver
      }
    }
    if {$inst eq ""} { set inst [split_net $net] }
    if {$inst eq ""} { continue }
    lappend split_cells $inst
    foreach iterm [$inst getITerms] {
      set touched [$iterm getNet]
      if {$touched ne "NULL" && [$touched getSigType] eq "SIGNAL"} { lappend split_nets $touched }
    }
  }
  puts "eco: round $round mended [llength $split_cells] nets"
  puts "eco: [group_copies] cells joined their copy's bands"
  foreach inst [cells_outside_regions] {
    puts "eco: [$inst getName] stands outside its copy's bands and is legalized into them"
    lappend split_cells $inst
    foreach iterm [$inst getITerms] {
      set touched [$iterm getNet]
      if {$touched ne "NULL" && [$touched getSigType] eq "SIGNAL"} { lappend split_nets $touched }
    }
  }
  set movable [dict create]
  foreach inst $split_cells { dict set movable $inst 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach net [lsort -unique $split_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $reports_dir/eco_split_congestion.rpt
  detailed_route \
    -output_drc           $reports_dir/eco_split_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1
  set antennas [check_antennas -report_file $reports_dir/eco_split_antennas.rpt]
  if {$antennas > 0} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    check_placement -verbose
    global_connect
    detailed_route \
      -output_drc           $reports_dir/eco_split_drc.rpt \
      -bottom_routing_layer $min_routing_layer \
      -top_routing_layer    $max_routing_layer \
      -verbose              1
    set antennas [check_antennas -report_file $reports_dir/eco_split_antennas.rpt]
  }
  puts "eco: $antennas antenna violations after round $round"
}

# ---------------------------------------------------------------- fill
filler_placement $filler_masters
global_connect
check_placement -verbose

set left [unbuffered_outputs]
if {[llength $left] > 0} {
  error "eco: [llength $left] outputs still meet logic, first [[lindex $left 0] getName]"
}

# ---------------------------------------------------------------- save
write_db  $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# ---------------------------------------------------------------- reports
extract_corners $results_dir/final
report_stage_timing final
report_clock_insertion $reports_dir/final_clocks.rpt
free_held_ports
report_check_types -max_slew -max_capacitance -violators > $reports_dir/final_held_ports.rpt
