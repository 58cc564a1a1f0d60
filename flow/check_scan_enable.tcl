# ============================================================================
# check_scan_enable.tcl   SE pin slew at SS on extracted wires
# ============================================================================

# Sourced by finish.tcl with the SPEF written. Both modes hold scan_en
# constant, and the timer then leaves its tree out of the slew checks, so the
# case is lifted here to time the tree as the shift mode drives it.

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
read_spef $build_dir/6_final.spef
unset_case_analysis [get_ports scan_en]

set enable_pins [get_pins -hierarchical */SE]
if {[llength $enable_pins] == 0} {
  error "check_scan_enable: no SE pins found"
}

set worst_slew 0.0
set worst_pin  ""
foreach pin $enable_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}

with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set over [regexp -all -line {/SE\s} $slew_report]
puts [format "check_scan_enable: %d SE pins, worst %s at %.1f ps, %d over the limit" \
  [llength $enable_pins] $worst_pin $worst_slew $over]
if {$over > 0} {
  error "check_scan_enable: $over SE pins over their slew limit"
}
