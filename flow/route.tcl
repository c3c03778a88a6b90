# ============================================================================
# route.tcl : global route, antennas, detailed route, fill, final views
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/copies.tcl
source $project_dir/scripts/clock_report.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ---------------------------------------------------------------- settings
# Capacity taken off each layer for global routing, as in report.tcl
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_margin    30
# Global routes read setup about 0.1 ns worse than the extracted layout
# (route-01), and the ECO repairs on extracted wires, so a miss of up to
# 0.15 ns goes on to detailed routing (run power-03).
set route_slack_floor -0.15
set diode_master      sky130_fd_sc_hd__diode_2
set filler_masters    {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ---------------------------------------------------------------- design
read_corner_views
read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# ---------------------------------------------------------------- global route
# Nothing is routed on met5, which the chip keeps for its own grid.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A route that overflows is saved for a look at its congestion and ends the
# stage: detailed routing would only spend hours on it.
if {[catch {global_route -congestion_report_file $reports_dir/route_congestion.rpt} message]} {
  write_db  $results_dir/congested.odb
  write_def $results_dir/congested.def
  error "route: global route overflows, see $reports_dir/route_congestion.rpt: $message"
}

estimate_parasitics -global_routing
report_stage_timing global_route

# ---------------------------------------------------------------- repair on global routes
# Only what the routes have broken is repaired, in an incremental session,
# so that the routes of untouched nets stay. Sign-off read 0.85 ns of slew at
# the far end of a 1.6 mm net that the global routes put under 0.6 ns (run
# route-09), so no wire is left longer than 1 mm unbuffered. A limit of
# 0.7 mm put small buffers on critical paths and read -0.45 ns here, and a
# slew margin of 40% cost 0.36 ns of setup (runs route-09 and route-10).
set route_max_wire 1000

proc repair_held_nets {} {
  free_held_ports
  estimate_parasitics -global_routing
  repair_design -slew_margin $::slew_margin -max_wire_length $::route_max_wire
  reread_modes
  estimate_parasitics -global_routing
}

global_route -start_incremental
repair_held_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
repair_held_nets
puts "route: [group_copies] cells joined their copy's bands after repair"
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# Detailed routing starts only on a layout that nearly meets timing, since
# repairs after it cost another route.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  write_db  $results_dir/global_routed.odb
  write_def $results_dir/global_routed.def
  error [format "route: setup %.3f ns and hold %.3f ns on global routes, under %.3f ns" \
    $setup_slack $hold_slack $route_slack_floor]
}

# ---------------------------------------------------------------- antennas
# The SRAM view carries gate areas on its inputs, so nets into the macros
# are judged too. The margin leaves room for what detailed routing adds.
repair_antennas $diode_master -ratio_margin $antenna_margin
puts "route: [group_copies] cells joined their copy's bands after antenna repair"
check_placement -verbose
global_connect

write_db  $results_dir/global_routed.odb
write_def $results_dir/global_routed.def

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc           $reports_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

set antennas [check_antennas -report_file $reports_dir/route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas $diode_master -ratio_margin $antenna_margin
  check_placement -verbose
  global_connect
  detailed_route \
    -output_drc           $reports_dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1
  set antennas [check_antennas -report_file $reports_dir/route_antennas.rpt]
}
puts "route: $antennas antenna violations after detailed route"

# ---------------------------------------------------------------- fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------- save
# The database and DEF are written before extraction, which drops the
# router's patches. The ECO stage starts from them and writes the final views.
write_db  $results_dir/routed.odb
write_def $results_dir/routed.def
write_verilog $results_dir/routed.v

# ---------------------------------------------------------------- reports
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set wire_length 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr wire_length [$wire getLength] }
}
puts [format "route: signal wire length %.0f um" [expr {double($wire_length) / $dbu}]]

extract_corners $results_dir/routed
report_stage_timing routed
report_clock_insertion $reports_dir/routed_clocks.rpt
free_held_ports
report_check_types -max_slew -max_capacitance -violators > $reports_dir/routed_held_ports.rpt
