# ============================================================================
# check_views.tcl   Port slack of the views or the flat block
# ============================================================================

set corner   $::env(CORNER)
set role     $::env(ROLE)
set work_dir $::env(VIEWS_CHECK_DIR)
set kit_dir  $::env(KIT_DIR)
source $work_dir/budgets.tcl

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

switch $role {
  views {
    set views_dir $::env(VIEWS_DIR)
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views_dir/ccu.lef

    # The port driver of the SDC, then the block's own view
    set process [string toupper $corner]
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
    read_liberty $views_dir/ccu_$corner.lib

    read_verilog $work_dir/wrapper.v
    link_design ccu_soc
    read_sdc $work_dir/clocks.sdc

    # With ideal clocks the timer takes the model's clock tree back out of
    # its checks, so the clocks are propagated as in the flat block.
    set_propagated_clock [all_clocks]
  }
  flat {
    read_db $::env(BUILD_DIR)/6_final.odb
    set timing_corners [list $corner]
    source flow/corners.tcl
    set ::clock_tree_built 1
    source $kit_dir/setRC.tcl
    read_spef $::env(HANDOFF_DIR)/ccu_$corner.spef
    read_sdc $sdc_file
  }
  default { error "check_views: ROLE must be views or flat, not $role" }
}

# ----------------------------------------------------------------------------
# Worst slack by port group
# ----------------------------------------------------------------------------

proc worst_slack {delay direction ports} {
  set side [dict get {input -from output -to} $direction]
  set worst ""
  foreach end [find_timing_paths -path_delay $delay $side [get_ports $ports] -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc report_groups {handle variant} {
  foreach {group settings} $::port_groups {
    foreach direction {input output} {
      set ports [dict get $settings $direction]
      if {![llength $ports]} continue
      foreach {check delay} {setup max hold min} {
        puts $handle [join [list $variant $group $direction $check [worst_slack $delay $direction $ports]] \t]
      }
    }
  }
}

# Budgets counted from the clock edge at the block's port, with OFFSET added
# to the input delays and taken from the output delays.
proc set_port_budgets {offsets} {
  foreach {group settings} $::port_groups {
    set clock [dict get $settings clock]
    set offset [dict get $offsets $clock]
    foreach {direction kind} {input input_delay output output_delay} {
      set ports [dict get $settings $direction]
      if {![llength $ports]} continue
      lassign [dict get $settings ${direction}_delay] least most
      set sign [expr {$direction eq "input" ? 1 : -1}]
      unset_$kind [get_ports $ports]
      set_$kind [expr {$least + $sign * $offset}] -min -clock $clock [get_ports $ports]
      set_$kind [expr {$most + $sign * $offset}] -max -clock $clock [get_ports $ports]
    }
  }
}

set handle [open $work_dir/${role}_$corner.tsv w]

# ----------------------------------------------------------------------------
# Budgets from the mean clock arrival
# ----------------------------------------------------------------------------

# The flat block takes them as the functional SDC sets them, from one
# register near the mean arrival, early or late as the check needs. Integration
# has only the views, whose Liberty gives the earliest and latest register of
# each tree. The midpoint of the two, after the port driver, stands for the
# mean arrival there.
set insertion {}
foreach clock {core_clk reg_clk} {
  if {$role eq "views"} {
    # The report runs in a scope of its own, so the clock goes in by value.
    with_output_to_variable latency_report \
      [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
    if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $latency_report -> early late]} {
      error "check_views: no latency of $clock in the views"
    }
    set midpoint [expr {($early + $late) / 2.0}]
    dict set insertion $clock $midpoint
    set early $midpoint
    set late  $midpoint
  } else {
    set pin [lindex [at_mean_arrival $clock] end]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
  }
  foreach {edge value} [list early $early late $late] {
    puts $handle [join [list reference $clock arrival $edge [format %.1f $value]] \t]
  }
  puts [format "check_views: %s at %s, %s budgets from %.1f ps early, %.1f ps late" \
    $role $corner $clock $early $late]
}
if {$role eq "views"} {
  set_port_budgets $insertion
}
report_groups $handle spec

# ----------------------------------------------------------------------------
# Budgets from the clock edge at the port
# ----------------------------------------------------------------------------

# Both sides then share one reference, so what remains is the error of the
# timing model itself.
set_port_budgets {core_clk 0.0 reg_clk 0.0}
report_groups $handle port
close $handle

puts "check_views: $role at $corner written to ${role}_$corner.tsv"
