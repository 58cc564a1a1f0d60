# ============================================================================
# views.tcl   Sign-off timing and hand-off views, one corner
# ============================================================================

# One session holds one corner. With both loaded, the fast view would take
# the slow clock-to-output and hide hold misses at the SoC.
set corner $::env(CORNER)
set mode   $::env(MODE)

read_db $::env(BUILD_DIR)/6_final.odb
set timing_corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
source $kit_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# The timing model is made from the functional SDC without its driving
# cells, which would otherwise be counted into every arc of the model.
switch $mode {
  func  { set mode_sdc $sdc_file }
  shift { set mode_sdc $::env(SHIFT_SDC) }
  model {
    set handle [open $sdc_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set mode_sdc $build_dir/6_final_model.sdc
    set handle [open $mode_sdc w]
    puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
    close $handle
  }
  default { error "views: MODE must be func, shift or model, not $mode" }
}
read_sdc $mode_sdc
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------

if {$mode ne "model"} {
  set report $build_dir/6_timing_${mode}_${corner}.rpt
  report_checks -path_delay max -format slack_only -digits 1                       > $report
  report_checks -path_delay min -format slack_only -digits 1                      >> $report
  report_tns -max -digits 1                                                       >> $report
  report_tns -min -digits 1                                                       >> $report
  report_clock_latency -digits 1                                                  >> $report
  report_clock_skew -digits 1                                                     >> $report
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators           >> $report
  puts "views: $mode at $corner"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  if {$corner eq "ss"} {
    write_sdc -digits 4 $build_dir/6_final_${mode}.sdc
  }
}

# ----------------------------------------------------------------------------
# Liberty and LEF abstract
# ----------------------------------------------------------------------------

if {$mode eq "model"} {
  write_timing_model -library_name ccu_$corner -cell_name ccu $build_dir/ccu_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/ccu.lef
  }
}
