# ============================================================================
# layout.tcl   Outline and regions of the compact derivative
# ============================================================================

# 85 % of the released die at 1.6:1, in whole rows and sites
set die_size {236.304 147.690}

# Descent queue in the east pair's free bottom place
set queue_region_held 1

# Clock gate clones for the clock tree
# The queue entries' gates each drive 43 flops spread over the whole queue
# region, and their branches were the latest of the tree (358 ps at SS after
# it, against a mean near 290 ps). Clones of a gate near each group of its
# flops take about 30 ps off.
set tree_options    {-clone_clock_gates}
set tree_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L}
