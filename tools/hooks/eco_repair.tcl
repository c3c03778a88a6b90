# ============================================================================
# eco_repair.tcl : laypnr's rounds of repair on the routed layout
# ============================================================================

# Each round repairs setup, slew and load on the slow corner's extraction,
# routes the changed nets, extracts again and is undone if it loses. Hold is
# left as routed.
repair_routed_timing -skip_hold -setup_margin 0 \
  -extract_args [list -ext_model_file $::eco_rc_rules] \
  -design_args [list -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin]
