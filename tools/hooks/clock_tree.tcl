# ============================================================================
# clock_tree.tcl : laypnr's tree builder with skew and slew bounds
# ============================================================================

# laypnr spends skew on data paths unless -max_skew bounds it, and copies
# clock gates unless told not to, which would take the per-copy gates out of
# their copies.
clock_tree_synthesis \
  -root_buf       $clock_root_buffer \
  -buf_list       $clock_buffers \
  -max_skew       $clock_max_skew \
  -max_sink_slew  $clock_max_sink_slew \
  -apply_ndr      none \
  -no_gate_clones \
  -clk_nets       $clock_tree_nets
