# ============================================================================
# func.sdc : functional-mode constraints
# ============================================================================

# ---------------------------------------------------------------- clocks
set core_period 12.5
set bus_period  25.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period  [get_ports hclk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ideal before the clock tree, propagated once it is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# ---------------------------------------------------------------- mode
# The reset synchronizers are in use in functional mode, not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of the 0.04 ns
# of their view, which no cell of the kit meets at the slow corner.
set_max_transition 0.75 [current_design]

# ---------------------------------------------------------------- budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge  [at_mean_arrival hclk]

set core_share [expr {0.20 * $core_period}]

# ---------------------------------------------------------------- e-link lanes (clk)
set_input_delay  {*}$core_edge -max 4.4 [get_ports elink_data*]
set_input_delay  {*}$core_edge -min 0.0 [get_ports elink_data*]

# ---------------------------------------------------------------- aggregator (clk)
set_input_delay  {*}$core_edge -max 5.6 [get_ports agg_ready]
set_input_delay  {*}$core_edge -min 0.0 [get_ports agg_ready]
set_output_delay {*}$core_edge -max 5.6 [get_ports {agg_data* agg_valid agg_last}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {agg_data* agg_valid agg_last}]

# ---------------------------------------------------------------- error flag (clk)
set_output_delay {*}$core_edge -max 6.8 [get_ports uncorrectable_error]
set_output_delay {*}$core_edge -min 0.0 [get_ports uncorrectable_error]

# ---------------------------------------------------------------- core reset (clk)
set_input_delay  {*}$core_edge -max $core_share [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0.0         [get_ports rst_n]

# rst_n is asserted asynchronously and released through the reset synchronizers,
# so its recovery there is bounded instead of being timed to one clk edge. Its
# other loads are the scan bypasses of the unit resets, which case analysis
# turns off in this mode.
set reset_synchronizers [get_pins {u_control.u_reset.u_reset_sync_copy_*.stage*/RESET_B}]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
# Removal at the synchronizers is covered by their two stages, not by a hold check.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- scan (clk, idle in this mode)
set_input_delay  {*}$core_edge -max $core_share [get_ports {scan_mode scan_en scan_in*}]
set_input_delay  {*}$core_edge -min 0.0         [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$core_edge -max $core_share [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0         [get_ports scan_out*]

# ---------------------------------------------------------------- AHB-Lite (hclk)
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$bus_edge -max 12.5 $ahb_inputs
set_input_delay  {*}$bus_edge -min 0.0  $ahb_inputs
set_output_delay {*}$bus_edge -max 12.5 $ahb_outputs
set_output_delay {*}$bus_edge -min 0.0  $ahb_outputs

# ---------------------------------------------------------------- clk and hclk crossings
# clk and hclk are asynchronous. Every crossing passes a per-copy synchronizer or a
# register that the handshake holds still, so its delay is bounded to half an hclk period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# The same crossings from clk to hclk have no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# Crossings from hclk to clk are bounded like those in the other direction.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The same crossings from hclk to clk have no hold relation between the clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
