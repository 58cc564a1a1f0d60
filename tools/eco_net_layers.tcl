# ============================================================================
# eco_net_layers.tcl   Router's own layer range for a set of nets
# ============================================================================

# The detailed router follows its guides' layers only loosely, so the nets
# of a metal-only change are held to their layer range by the router's own
# net setting.
proc hold_net_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top $nets
  puts "eco: [llength $nets] nets held to $bottom-$top"
}
