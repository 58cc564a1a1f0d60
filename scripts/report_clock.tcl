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
set gate_count    [setting MACRO_GATES 0]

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

source [file join [file dirname [info script]] read_corner.tcl]

if {[catch {
  read_corner $kit_dir $corner $def_file $sdc_file $spef_file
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
  set macro_sum 0.0
  set macro_earliest 1e9
  set macro_latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      incr macros
      set macro_sum [expr {$macro_sum + $arrival}]
      set macro_earliest [expr {min($macro_earliest, $arrival)}]
      set macro_latest [expr {max($macro_latest, $arrival)}]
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

  if {$macros > 0} {
    puts [format "clock: %s at %s macro clock pins %.1f to %.1f ps, mean %.1f ps, registers alone mean %.1f ps" \
      $clock $corner $macro_earliest $macro_latest [expr {$macro_sum / $macros}] \
      [expr {($sum - $macro_sum) / ([llength $pins] - $macros)}]]
  }

  if {$clock eq "core_clk" && $macros != $macro_count} {
    puts "clock: FAIL core_clk reaches $macros macro clock pins, $macro_count expected"
    incr misses
  }
}

# ----------------------------------------------------------------------------
# Gated macro clocks
# ----------------------------------------------------------------------------

# MACRO_GATES is the number of gates that the layout must have in front of
# the macro clock pins (14 in release 1.2, none before).
proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at $name"
  }
  return $arrival
}

set gated {}
set ungated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [clock_gate_of [$inst findITerm clk]]
  if {$gate eq ""} {
    incr ungated
  } else {
    dict lappend gated [$gate getName] [$inst getName]
  }
}

foreach gate [lsort [dict keys $gated]] {
  set clock_pin [pin_arrival $gate/CLK]
  set gated_pin [pin_arrival $gate/GCLK]
  set arrivals {}
  foreach macro [dict get $gated $gate] {
    lappend arrivals [format "%s %.1f" $macro [pin_arrival $macro/clk]]
  }
  puts [format "clock: gate %s at %s: clock pin %.1f ps, gate delay %.1f ps, macro clock pins %s" \
    $gate $corner $clock_pin [expr {$gated_pin - $clock_pin}] [join $arrivals ", "]]
}

set verdict PASS
if {[dict size $gated] != $gate_count || ($gate_count > 0 && $ungated > 0)} {
  set verdict FAIL
  incr misses
}
puts [format "clock: %d macro clock gates, %d macros behind them and %d without, %d gates expected: %s" \
  [dict size $gated] [expr {$macro_count - $ungated}] $ungated $gate_count $verdict]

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
