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
set mode        [setting PATH_MODE ""]
set each_cell   [setting EACH_CELL 0]
set report_file $build_dir/eco_paths_[string tolower $corner].rpt
if {$mode ne ""} {
  set report_file $build_dir/eco_paths_${mode}_[string tolower $corner].rpt
}

proc fail {message} {
  puts "eco_paths: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] read_corner.tcl]

if {[catch {
  read_corner $kit_dir $corner $def_file $sdc_file $spef_file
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

# Worst path through each added cell on its own. A flop is a start and an
# end point, so its paths are taken into its data pin and from its clock.
proc cell_path {kind corner handle name args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no timed path $args"
  }
  # A later search frees these paths, so the slack is read first.
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  report_checks -path_delay $kind {*}$args -group_path_count 1 -digits 1 > $::report_file.cell
  set cell_handle [open $::report_file.cell]
  set text [read $cell_handle]
  close $cell_handle
  file delete $::report_file.cell
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    fail "no path $args"
  }
  set line [format "eco_paths: %-36s %s %s worst %7.1f ps, from %s to %s" $name \
    [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $start $end]
  puts $line
  puts $handle $line
}

if {$each_cell} {
  set handle [open $report_file a]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      cell_path $kind $corner $handle [get_full_name $cell]/D -to [get_pins [get_full_name $cell]/D]
      cell_path $kind $corner $handle [get_full_name $clock_pin] -from $clock_pin
    } else {
      cell_path $kind $corner $handle [get_full_name $pin] -through $pin
    }
  }
  close $handle
}
