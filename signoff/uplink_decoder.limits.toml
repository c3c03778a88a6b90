# uplink_decoder: sign-off limits from the specification

kind = "block"
kit  = "sky130hd"

# planned 36,000 cells as placed; ceiling at twice that
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

[power]
# SRAM power for the drop analysis, an estimate
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 12.5

# clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.35]

# functional port budgets

[[timing.port]]
name     = ["elink_data*"]
modes    = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name     = ["agg_ready"]
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = ["agg_data*", "agg_valid", "agg_last"]
modes     = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = ["uncorrectable_error"]
modes     = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name     = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes    = ["func"]
input_ns = [0.0, 12.5]

[[timing.port]]
name      = ["hrdata*", "hreadyout", "hresp"]
modes     = ["func"]
output_ns = [0.0, 12.5]

# every other port and mode, scan shift included

[[timing.port]]
name       = "*"
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20

# throughput and memories

[[goal]]
figure = "bench_frame_interval_cycles"
max    = 8.0

[[goal]]
figure = "macro_area_um2"
min    = 1525000

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 3.96
max    = 4.04

# outline frozen at RTL freeze: 43 % utilization of the base netlist,
# 5043.44 x 1260.32 um; both revisions keep it

[[goal]]
figure = "die_area_um2"
min    = 6356000
max    = 6356700
