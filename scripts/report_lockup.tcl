# ============================================================================
# report_lockup.tcl   Shift timing through the scan lockup latches
# ============================================================================
# Usage: CORNER=ss|ff openroad -exit -no_init -no_splash scripts/report_lockup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_dir   [setting KIT_DIR build/kit/asap7]
set build_dir [setting BUILD_DIR build/ccu]
set corner    [setting CORNER ss]
set def_file  [setting LOCKUP_DEF $build_dir/6_final.def]
set spef_file [setting LOCKUP_SPEF $build_dir/6_final.spef]
set sdc_file  [setting LOCKUP_SDC constraints/ccu_shift.sdc]
set report    $build_dir/lockup_$corner.rpt

proc fail {message} {
  puts "lockup: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# One corner a session, as the sign-off views are timed
if {[catch {
  if {$corner ni {ss ff}} {
    error "CORNER must be ss or ff, not $corner"
  }
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit_dir/lef/fakeram_256x64.lef

  set process [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

  foreach file [list $def_file $spef_file $sdc_file] {
    if {![file exists $file]} {
      error "no $file"
    }
  }
  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef_file

  # The timer passes no clock edge through a clock gate whose SE is held at
  # 1, which leaves every gated flop of the shift mode untimed. The case on
  # scan_en is lifted, which adds the functional D paths but changes none
  # through a latch.
  unset_case_analysis [get_ports scan_en]
} message]} {
  fail $message
}

# ----------------------------------------------------------------------------
# Paths into and out of each latch
# ----------------------------------------------------------------------------

set latches [get_cells -hierarchical -filter "ref_name =~ DLL*"]
if {[llength $latches] == 0} {
  fail "no lockup latch in $def_file"
}

proc worst_slack {kind pin} {
  set paths [find_timing_paths -through $pin -path_delay $kind]
  if {[llength $paths] == 0} {
    fail "no $kind path through [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}

set handle [open $report w]
set misses 0
foreach latch $latches {
  set name   [get_full_name $latch]
  set input  [get_pins $name/D]
  set output [get_pins $name/Q]
  set slacks {}
  foreach pin [list $input $output] {
    foreach kind {max min} {
      set slack [worst_slack $kind $pin]
      lappend slacks $slack
      if {$slack < 0} {
        incr misses
      }
    }
  }
  puts $handle "Lockup latch $name, [get_property $latch ref_name], $corner, $sdc_file"
  with_output_to_variable paths {
    report_checks -through $input -path_delay min_max -fields {slew cap} -digits 1
    report_checks -through $output -path_delay min_max -fields {slew cap} -digits 1
  }
  puts $handle $paths
  puts [format "lockup: %s at %s, into D setup %.1f hold %.1f ps, from Q setup %.1f hold %.1f ps" \
    $name $corner {*}$slacks]
}
close $handle

if {$misses > 0} {
  fail "$misses lockup paths with negative slack, see $report"
}
puts "lockup: PASS, [llength $latches] latches, paths in $report"
exit 0
