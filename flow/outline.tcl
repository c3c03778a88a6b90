# ============================================================================
# outline.tcl : frozen die, core and SRAM row
# ============================================================================

# Written by outline_size.tcl from the netlist of place-06 and kept by
# make freeze-outline at RTL freeze.
set die_area        {0.000 0.000 5043.440 1260.320}
set core_area_box   {10.120 13.600 5033.320 1253.920}
set macro_row_y     445.725
