# ============================================================================
# layout.tcl   Outline and regions of the compact derivative
# ============================================================================

# 85 % of the released die at 1.6:1, in whole rows and sites
set die_size {236.304 147.690}

# Descent queue in the east pair's free bottom place
set queue_region_held 1
