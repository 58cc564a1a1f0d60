# ============================================================================
# route.tcl   Global and detailed routing with fill
# ============================================================================

read_db $::env(BUILD_DIR)/4_cts.odb
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# M8 and M9 carry the supply alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use [get_lib_cells -filter "name !~ HB*" *xp*_ASAP7*]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers 0.25

global_route \
  -congestion_iterations   50 \
  -congestion_report_file  $build_dir/5_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set setup_margin 5
set hold_margin  15

# As at placement, the scan enable tree is repaired with its case lifted
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 15
read_sdc $sdc_file
repair_timing -setup -setup_margin $setup_margin
repair_hold_behind_ports $hold_margin

# Hold repair can leave its weakest delay cell on a long net over the slew
# limit, as on the macro write data of release 1.2. Only then is the design
# repaired once more, and hold after it.
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  puts "route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after hold repair"
  repair_design -slew_margin 15
  repair_hold_behind_ports $hold_margin
}
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
foreach corner $timing_corners {
  puts "route: worst setup and hold at $corner on global routes"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
write_db $build_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in before detailed routing, so the router sees the metal of the
# decap cells. Every gap is closed down to one site, and the taps stay. A gap
# takes fill of its neighbours' implant, so every flavour in use is offered.
set fill_cells {}
foreach vt $vt_flavours {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build_dir/5_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -verbose              1

# ASAP7's technology LEF has no antenna rules, so this is expected to pass
# trivially. It still runs so that a kit with rules is not missed.
check_antennas -report_file $build_dir/5_route_antenna.rpt

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $timing_corners {
  puts "route: worst setup and hold at $corner on extracted wires"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $build_dir/5_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $build_dir/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_route_electrical.rpt
report_design_area
