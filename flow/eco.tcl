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
set_placement_padding -masters $tie_master -left 1 -right 1

read_spef $results_dir/routed.spef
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

# ---------------------------------------------------------------- timing repair
# Setup is repaired on the extracted wires by sizing and buffering alone, so
# that no cell moves and no connection changes except at new buffers. Added
# and resized cells are then the only ones legalized, and their nets the only
# ones routed again. The hook holds the router's own options for that. Hold
# is left as routed: hold cells added here to reach the margin left slews
# over the limit on long wires, and a pass of electrical repair after them
# cost 0.7 ns of setup (run route-09).
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
if {![hook eco_repair]} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# Slew and load on the extracted wires, with the held ports free as in the
# other stages. After routing, sign-off found one SRAM output at 32.8 fF
# against its 27.6 fF and a 1.6 mm net at 0.79 ns of slew, which the global
# routes had met (run route-09). A slew margin of 40% here buffered 1,211
# nets and lost 3.8 ns of setup.
free_held_ports
repair_design -slew_margin $slew_margin -cap_margin $eco_cap_margin
reread_modes

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched_nets $net }
  }
}
if {[dict size $masters] + $added != [llength [$block getInsts]]} {
  error "eco: timing repair removed cells, which this stage can't reroute"
}
puts "eco: timing repair added $added cells and resized $resized"
puts "eco: [group_copies] cells joined their copy's bands"

# ---------------------------------------------------------------- placement
# Every other cell is locked, so legalization moves only new and resized cells.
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
extract_parasitics -ext_model_file $rc_rules_file
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_stage_timing final
report_clock_insertion $reports_dir/final_clocks.rpt
free_held_ports
report_check_types -max_slew -max_capacitance -violators > $reports_dir/final_held_ports.rpt
