# ============================================================================
# floorplan_study.tcl   Global route of a placed layout, for outline studies
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/3_place.odb
read_sdc $sdc_file
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The routing stage's layers and adjustment, on the placed layout without
# its clock tree, so that two outlines compare at the same stage
set study_dir $::env(STUDY_DIR)
file mkdir $study_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route \
  -congestion_iterations   50 \
  -congestion_report_file  $study_dir/congestion.rpt \
  -allow_congestion \
  -verbose

# ----------------------------------------------------------------------------
# Timing on global routes at SS
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $study_dir/setup_global_route.rpt
report_design_area
