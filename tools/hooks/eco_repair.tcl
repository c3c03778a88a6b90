# ============================================================================
# eco_repair.tcl : laypnr's timing repair on the routed layout
# ============================================================================

# -sequence keeps setup repair to sizing and buffering and moves no cell;
# hold repair is told the same with -skip_cell_moves, and
# -skip_placing_again keeps a crowded die from being placed anew.
repair_timing -setup -setup_margin $::setup_margin -sequence {size buffer}
repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin \
  -skip_cell_moves -skip_placing_again
