# ============================================================================
# eco_repair.tcl : laypnr's setup repair on the routed layout
# ============================================================================

# -sequence keeps the repair to sizing and buffering and moves no cell.
repair_timing -setup -setup_margin $::setup_margin -sequence {size buffer}
