# =============================================================================
# cts_attn_tile.tcl : clock tree of the tile
# =============================================================================

# One tree from the clk pin feeds the free flops and the sixteen PE clock
# gates. The builder balances each gate's branch against the free flops, so
# the gated accumulators and the pin registers close on the same edge.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
