# ============================================================================
# report.tcl : timing, area, congestion and unit places of a stage
# ============================================================================

source [file join [file dirname [info script]] config.tcl]

set stage $::env(STAGE)
set reports_dir $results_dir/reports
file mkdir $reports_dir

read_views
read_db $results_dir/$stage.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- timing
set out $reports_dir/${stage}_timing.rpt
report_design_area                                                           > $out
report_worst_slack -max -digits 3                                           >> $out
report_worst_slack -min -digits 3                                           >> $out
report_tns -digits 3                                                        >> $out
report_checks -path_delay max -group_path_count 20 -format end              >> $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $out
report_checks -path_delay min -group_path_count 5 -format end               >> $out
report_check_types -max_slew -max_capacitance -violators                    >> $out

# ---------------------------------------------------------------- unit places
# Mean place of each unit's cells, to compare with the floorplan.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set units [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(g_lane\[[0-9]+\]\.u_(rx|buffer)(\.u_[a-z_]+)?|u_bch(\.u_[a-z_]+)?|u_readout|u_control(\.u_[a-z_]+)?)\.} $name -> unit]} { continue }
  set box [$inst getBBox]
  dict lappend units $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set out [open $reports_dir/${stage}_units.rpt w]
puts $out [format "%-40s %7s %10s %10s" unit cells mean_x_um mean_y_um]
foreach unit [lsort [dict keys $units]] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach {x y} [dict get $units $unit] {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  puts $out [format "%-40s %7d %10.1f %10.1f" $unit $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
close $out

# ---------------------------------------------------------------- congestion
# Layer adjustments are set here only: the placer reads them too.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $reports_dir/${stage}_congestion.rpt -allow_congestion
