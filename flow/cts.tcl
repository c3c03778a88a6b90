# ============================================================================
# cts.tcl : clock trees, timing repair in both modes, legalization
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/copies.tcl
source $project_dir/scripts/clock_report.tcl

set reports_dir $results_dir/reports
file mkdir $reports_dir

# ---------------------------------------------------------------- settings
set clock_root_buffer       sky130_fd_sc_hd__clkbuf_16
set clock_buffers           {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew          0.15
set clock_max_sink_slew     0.25
set clock_delay_cells       {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2}
set clock_balance_tolerance 0.05

# ---------------------------------------------------------------- design
read_corner_views
read_db $results_dir/placed.odb
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} \
  -clock ${min_clock_layer}-${max_routing_layer}
set_placement_padding -masters $tie_master -left 1 -right 1

# ---------------------------------------------------------------- control inputs
# Placement has built the tree of scan_en already; the report shows it before
# anything else changes.
foreach port {scan_en scan_mode rst_n hresetn} { report_port_tree $port }

# ---------------------------------------------------------------- port buffers
# Sign-off wants a buffer between each switching input and its logic. Repair
# in placement took out some that did not pay, so each input that meets
# logic gets one again, under dont_touch so that later repairs keep it.
set port_buffer sky130_fd_sc_hd__buf_4
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} { continue }
  if {[$bterm getName] in {clk hclk}} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {![regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name port_buffer -net_name port_net]
    incr added
  }
}
puts "cts: $added inputs got a buffer"

# The voters of agg_data drive their ports and the readback logic at once,
# and repair splits only some of them (route-05). Each output whose driver
# is no buffer or inverter gets a buffer at its pin, and every port driver
# stays under dont_touch so that later repairs cannot take it out.
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {$master eq $tie_master} { continue }
    if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp)_[0-9]+$} $master]} {
      $driver setDoNotTouch 1
    } else {
      set_dont_touch [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net]
      incr added
    }
    break
  }
}
puts "cts: $added outputs got a buffer"

# ---------------------------------------------------------------- clock trees
# Both trees start at their ports. The nets get no wider rule, to keep tracks
# for the signals. The hook adds the skew and slew bounds and keeps the
# per-copy clock gates from being copied, so each stays one of its copy's
# cells.
estimate_parasitics -placement
if {![hook clock_tree]} {
  clock_tree_synthesis \
    -root_buf  $clock_root_buffer \
    -buf_list  $clock_buffers \
    -apply_ndr none
}

# ---------------------------------------------------------------- hclk delayed to clk
# In shift mode the tester pulses both clocks on one edge, and every path
# between them is timed for hold. The tree of hclk (160 registers) is far
# shorter than that of clk, so a chain at its port delays it to clk's mean
# insertion at the slow corner, where the gap is widest. Cells are added
# while the gap is over half the last cell's delay.
proc delay_clock_port {port reference scene cell} {
  estimate_parasitics -placement
  set target [mean_register_latency $reference $scene]
  set gap [expr {$target - [mean_register_latency $port $scene]}]
  set step 0.0
  set added 0
  while {$gap > $step / 2.0 && $gap > $::clock_balance_tolerance} {
    insert_buffer -net $port -buffer_cell $cell \
      -buffer_name ${port}_delay -net_name ${port}_delay
    estimate_parasitics -placement
    set left [expr {$target - [mean_register_latency $port $scene]}]
    set step [expr {$gap - $left}]
    set gap $left
    incr added
  }
  puts [format "cts: %d %s at %s, %.3f ns short of %s" $added $cell $port $gap $reference]
}

foreach cell $clock_delay_cells {
  delay_clock_port hclk clk func_[lindex $corner_names 0] $cell
}

puts "cts: [group_copies] cells joined their copy's bands after the tree"
detailed_placement
global_connect

# ---------------------------------------------------------------- constraints behind the tree
set ::clock_tree_built 1
reread_modes
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_insertion $reports_dir/cts_clocks_before_repair.rpt

# ---------------------------------------------------------------- timing repair
free_held_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
reread_modes
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

puts "cts: [group_copies] cells joined their copy's bands after repair"
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- save
write_db  $results_dir/cts.odb
write_def $results_dir/cts.def

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_stage_timing cts
report_clock_insertion $reports_dir/cts_clocks.rpt
foreach port {scan_en scan_mode rst_n hresetn} { report_port_tree $port }
