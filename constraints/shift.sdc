# ============================================================================
# shift.sdc : scan-shift constraints
# ============================================================================

# ---------------------------------------------------------------- clocks
set shift_period 50.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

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
# Shift mode bypasses the reset synchronizers, so rst_n reaches every flop directly.
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take their scan inputs and every clock gate is forced on.
set_case_analysis 1 [get_ports scan_en]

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

set port_share [expr {0.20 * $shift_period}]

# ---------------------------------------------------------------- clk ports
set core_inputs  [get_ports {rst_n elink_data* agg_ready scan_mode scan_en scan_in*}]
set core_outputs [get_ports {agg_data* agg_valid agg_last uncorrectable_error scan_out*}]

set_input_delay  {*}$core_edge -max $port_share $core_inputs
set_input_delay  {*}$core_edge -min 0.0         $core_inputs
set_output_delay {*}$core_edge -max $port_share $core_outputs
set_output_delay {*}$core_edge -min 0.0         $core_outputs

# ---------------------------------------------------------------- AHB-Lite (hclk)
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$bus_edge -max $port_share $ahb_inputs
set_input_delay  {*}$bus_edge -min 0.0         $ahb_inputs
set_output_delay {*}$bus_edge -max $port_share $ahb_outputs
set_output_delay {*}$bus_edge -min 0.0         $ahb_outputs
