# ============================================================================
# report_endpoints.tcl   Worst setup path to every failing endpoint at SS
# ============================================================================
# Writes one line per endpoint whose worst setup path has less than SLACK_MAX
# ps of slack (0, the failing ones, unless set), with its slack, start and
# end pins and the end's clock, for scripts/path_classes.py to sort by class.
#
#   LAYOUT_DEF   layout to time (placed or routed)
#   SPEF         extracted parasitics, or none for placement estimates
#   SDC          constraints
#   OUT          the endpoint list to write
#   SLACK_MAX    slack below which an endpoint is listed, in ps (0)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "endpoints: FAIL $message"
  exit 1
}

set kit_dir  [setting KIT_DIR build/kit/asap7]
set def_file [setting LAYOUT_DEF ""]
set spef     [setting SPEF none]
set sdc_file [setting SDC ""]
set out_file [setting OUT ""]
set slack_max [setting SLACK_MAX 0]
if {$def_file eq "" || $sdc_file eq "" || $out_file eq ""} {
  fail "LAYOUT_DEF, SDC and OUT must be set"
}

source [file join [file dirname [info script]] read_corner.tcl]
if {[catch {read_corner $kit_dir SS $def_file $sdc_file $spef} message]} {
  fail $message
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

# The path's pins run from the endpoint back to the clock source. Its start
# is an input port, or the clock pin of the register or macro that launches
# it: the first clock pin, seen from the end, that shares its cell with the
# pin after it.
proc start_of {path} {
  set pins [$path pins]
  set later ""
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$later ne "" && [regexp {^(.*)/(CLK|clk)$} $name -> inst] \
        && [string first "$inst/" $later] == 0} {
      return $name
    }
    set later $name
  }
  return [get_full_name [lindex $pins end]]
}

proc write_endpoint {handle end slack} {
  puts $handle [format "%.1f\t%s\t%s\t%s" $slack [start_of [$end path]] \
                  [get_full_name [$end pin]] [clock_name [$end target_clk]]]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $slack_max]
set handle [open $out_file w]
puts $handle "slack_ps\tstart\tend\tend_clock"
set worst ""
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  write_endpoint $handle $end $slack
}
set listed [llength $ends]
if {$listed} {
  puts [format "endpoints: worst setup %.1f ps" $worst]
}

# The worst path into a data flop often starts at a register, which hides
# the macro read behind it, so the paths from the macro clock pins are
# listed as well.
set macro_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
set reads {}
if {[llength $macro_clocks]} {
  set reads [find_timing_paths -path_delay max -from $macro_clocks -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $slack_max]
}
foreach end $reads {
  write_endpoint $handle $end [sta::time_sta_ui [$end slack]]
}
close $handle
puts "endpoints: $listed endpoints under $slack_max ps, and [llength $reads] read from the macros, written to $out_file"
