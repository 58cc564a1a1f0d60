# ============================================================================
# report_clock.tcl   Clock insertion, balance and slew by corner
# ============================================================================
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_dir       [setting KIT_DIR build/kit/asap7]
set build_dir     [setting BUILD_DIR build/ccu]
set def_file      [setting CLOCK_DEF $build_dir/6_final.def]
set spef_file     [setting CLOCK_SPEF $build_dir/6_final.spef]
set sdc_file      [setting SDC constraints/ccu_func.sdc]
set max_insertion [setting MAX_INSERTION_PS 350]
set max_spread    [setting MAX_SPREAD_PS 30]
set max_slew      [setting MAX_CLOCK_SLEW_PS 60]
set corner        [setting CLOCK_CORNER SS]
set clocks        {core_clk reg_clk}
set macro_count   22

# Any error, a missing file included, ends the check as a failure.
proc fail {message} {
  puts "clock: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# The limits are the specification's at SS. At FF the same figures are
# reported for the SoC's hold balance, and pass far inside them.

if {[catch {
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit_dir/lef/fakeram_256x64.lef

  foreach vt {LVT RVT SLVT} {
    foreach file [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

  if {![file exists $def_file]} {
    error "no layout at $def_file"
  }
  read_def $def_file

  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $kit_dir/setRC.tcl
  if {$spef_file eq "none"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
} message]} {
  fail $message
}

# ----------------------------------------------------------------------------
# Insertion by clock
# ----------------------------------------------------------------------------

# Insertion is the late arrival of the rising edge at each register and macro
# clock pin, with the SDC's derates. The late derate makes it the larger one.
set misses 0
set worst_slew 0.0
set worst_slew_pin ""

foreach clock $clocks {
  set pins [all_registers -clock_pins -rise_clock $clock]
  if {[llength $pins] == 0} {
    fail "no register clock pins on $clock"
  }
  set sum 0.0
  set latest 0.0
  set earliest 1e9
  set latest_pin ""
  set macros 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      incr macros
    }
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  set mean($clock) [expr {$sum / [llength $pins]}]

  set verdict PASS
  if {$latest > $max_insertion} {
    set verdict FAIL
    incr misses
  }
  puts [format "clock: %s at %s insertion %.1f to %.1f ps, mean %.1f ps, over %d pins (%d macros), latest %s, limit %s ps: %s" \
    $clock $corner $earliest $latest $mean($clock) [llength $pins] $macros $latest_pin $max_insertion $verdict]

  if {$clock eq "core_clk" && $macros != $macro_count} {
    puts "clock: FAIL core_clk reaches $macros macro clock pins, $macro_count expected"
    incr misses
  }
}

# ----------------------------------------------------------------------------
# Balance and slew
# ----------------------------------------------------------------------------

set spread [expr {$mean(core_clk) - $mean(reg_clk)}]
set verdict PASS
if {abs($spread) > $max_spread} {
  set verdict FAIL
  incr misses
}
puts [format "clock: mean insertion of core_clk less reg_clk %.1f ps, limit %s ps: %s" $spread $max_spread $verdict]

set verdict PASS
if {$worst_slew > $max_slew} {
  set verdict FAIL
  incr misses
}
puts [format "clock: worst clock pin slew %.1f ps at %s, limit %s ps: %s" $worst_slew $worst_slew_pin $max_slew $verdict]

if {$misses > 0} {
  puts "clock: FAIL $misses figures over their limits"
  exit 1
}
puts "clock: PASS"
exit 0
