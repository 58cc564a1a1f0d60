# ============================================================================
# eco_route.tcl   ECO 1 routing of the changed nets
# ============================================================================

read_db $::env(BUILD_DIR)/5_eco_place.odb

source [file join [file dirname [info script]] .. flow corners.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Guides for every net, with the settings of release 1.0. Nets that kept
# their wires are loaded as they are by the detailed router.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route \
  -congestion_iterations   50 \
  -congestion_report_file  $build_dir/5_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
foreach corner $timing_corners {
  puts "eco_route: worst setup and hold at $corner on global routes"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build_dir/5_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -verbose              1

check_antennas -report_file $build_dir/5_route_antenna.rpt

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $timing_corners {
  puts "eco_route: worst setup and hold at $corner on extracted wires"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $build_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $build_dir/5_route_hold.rpt
report_checks -path_delay max -through [get_pins eco1_*/*] -group_path_count 10 -digits 1 \
  > $build_dir/5_route_eco_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_route_electrical.rpt
report_design_area
