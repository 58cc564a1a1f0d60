# ============================================================================
# report_eco_paths.tcl   Worst paths through the cells that an ECO added
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_dir     [setting KIT_DIR build/kit/asap7]
set build_dir   [setting BUILD_DIR build/eco1/ccu]
set def_file    $build_dir/6_final.def
set spef_file   $build_dir/6_final.spef
set record_file $build_dir/eco_cells.txt
set sdc_file    [setting SDC constraints/ccu_func.sdc]
set corner      [setting PATH_CORNER SS]
set report_file $build_dir/eco_paths_[string tolower $corner].rpt

proc fail {message} {
  puts "eco_paths: FAIL $message"
  exit 1
}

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
  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef_file
} message]} {
  fail $message
}

# ----------------------------------------------------------------------------
# Output pins of the added cells
# ----------------------------------------------------------------------------

set pins {}
set cells 0
set seen [dict create]
set handle [open $record_file]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] ni {added repair_added} || [dict exists $seen [lindex $line 1]]} {
    continue
  }
  dict set seen [lindex $line 1] 1
  set inst [[ord::get_db_block] findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    fail "[lindex $line 1] of $record_file is not in $def_file"
  }
  incr cells
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
    }
  }
}
close $handle
if {$cells == 0} {
  fail "$record_file names no added cell"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

set kind [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $kind -through $pins -group_path_count 5 -digits 1 > $report_file
set worst [sta::worst_slack_cmd $kind]
set paths [find_timing_paths -path_delay $kind -through $pins -group_path_count 1]
if {[llength $paths] == 0} {
  fail "no timed path through the $cells added cells"
}
set slack [expr {[sta::time_sta_ui [[lindex $paths 0] slack]]}]

# The SDC is in ps, so the slack is too. Start and end come from the report.
set handle [open $report_file]
set text [read $handle]
close $handle
if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
  fail "no path in $report_file"
}
puts [format "eco_paths: %s at %s through %d added cells: worst %.1f ps, from %s to %s" \
  [expr {$kind eq "max" ? "setup" : "hold"}] $corner $cells $slack $start $end]
if {$slack < 0} {
  fail "a path through the added cells misses"
}
