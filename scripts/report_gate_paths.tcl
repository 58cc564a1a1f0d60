# ============================================================================
# report_gate_paths.tcl   Worst paths into the macro clock gates
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_dir   [setting KIT_DIR build/kit/asap7]
set build_dir [setting BUILD_DIR build/gated/ccu]
set def_file  $build_dir/6_final.def
set spef_file $build_dir/6_final.spef
set sdc_file  [setting SDC constraints/ccu_func.sdc]
set corner    [setting PATH_CORNER SS]
set gates     [setting MACRO_GATES 14]

proc fail {message} {
  puts "gate_paths: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] read_corner.tcl]

if {[catch {
  read_corner $kit_dir $corner $def_file $sdc_file $spef_file
} message]} {
  fail $message
}

# ----------------------------------------------------------------------------
# Gate enables and macro inputs
# ----------------------------------------------------------------------------

# The gates are those in front of the macro clock pins.
set enable_pins {}
set macro_pins  {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [get_pins [$inst getName]/$name]
    }
  }
  set gate [clock_gate_of [$inst findITerm clk]]
  if {$gate ne ""} {
    set pin [get_pins [$gate getName]/ENA]
    if {$pin ni $enable_pins} {
      lappend enable_pins $pin
    }
  }
}
if {[llength $enable_pins] != $gates} {
  fail "[llength $enable_pins] gate enable pins in front of the macros, $gates expected"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set kind   [expr {$corner eq "FF" ? "min" : "max"}]
set check  [expr {$kind eq "max" ? "setup" : "hold"}]
set misses 0
foreach {label pins} [list "gate enable" $enable_pins "macro input" $macro_pins] {
  set report_file $build_dir/gate_paths_[string map {" " _} $label]_[string tolower $corner].rpt
  report_checks -path_delay $kind -to $pins -group_path_count 5 -digits 1 > $report_file
  set paths [find_timing_paths -path_delay $kind -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no timed path to the $label pins"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]

  set handle [open $report_file]
  set text [read $handle]
  close $handle
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    fail "no path in $report_file"
  }
  puts [format "gate_paths: %s at %s to %d %s pins: worst %.1f ps, from %s to %s" \
    $check $corner [llength $pins] $label $slack $start $end]
  if {$slack < 0} {
    incr misses
  }
}
if {$misses > 0} {
  fail "$misses groups of paths miss"
}
puts "gate_paths: PASS"
