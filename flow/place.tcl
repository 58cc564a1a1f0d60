# ============================================================================
# place.tcl   Global placement, scan stitching and detailed placement
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/2_scan.odb
read_sdc $sdc_file
source $kit_dir/setRC.tcl

# Clock wires are estimated on M5, whose resistance is far below the
# platform's clock wire value.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Register file region
# ----------------------------------------------------------------------------

# The register file is held in the north strip, between the top of the macro
# array and the AXI4-Lite pins, where the reg_clk tree stays. Left free, the
# placer draws it east towards the projection pipeline.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {1 * $dbu}]
set array_lx [$core xMax]
set array_ux [$core xMin]
set array_uy [$core yMin]
set array_ly [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set array_ly [expr {min($array_ly, [$box yMin])}]
    set array_lx [expr {min($array_lx, [$box xMin])}]
    set array_ux [expr {max($array_ux, [$box xMax])}]
    set array_uy [expr {max($array_uy, [$box yMax])}]
  }
}

# The box is centred under the clock pins and wide enough to hold the cells
# at half density, so the rest of the strip stays open to other logic.
set register_cells {}
set register_area  0.0
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]]} {
    lappend register_cells $inst
    set master [$inst getMaster]
    set register_area [expr {$register_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set region_density 0.5
set region_ly    [expr {$array_uy + $halo}]
set region_uy    [$core yMax]
set region_width [expr {$register_area / $region_density / ($region_uy - $region_ly)}]
set centre_x     [expr {([$core xMin] + [$core xMax]) / 2}]
set region_lx    [expr {max($array_lx, int($centre_x - $region_width / 2))}]
set region_ux    [expr {min($array_ux, int($centre_x + $region_width / 2))}]

set region [odb::dbRegion_create $block register_file]
odb::dbBox_create $region $region_lx $region_ly $region_ux $region_uy
set group [odb::dbGroup_create $region register_file]
foreach inst $register_cells {
  $group addInst $inst
}
set members [llength $register_cells]
puts [format "place: %d register file cells in (%.1f %.1f) (%.1f %.1f)" $members \
  {*}[lmap value [list $region_lx $region_ly $region_ux $region_uy] {expr {$value / double($dbu)}}]]
if {$members == 0} {
  error "place: no register file cells found"
}

# ----------------------------------------------------------------------------
# Descent queue region
# ----------------------------------------------------------------------------

# On the compact outline the north strip is too low for the queue's flops
# beside the register file. They are held in the free bottom place of the
# easternmost macro pair instead, next to the compare lanes whose hits they
# take.
set queue_region_held 0
source_layout_settings
if {$queue_region_held} {
  set pair_lx [$core xMax]
  set pair_ux [$core xMin]
  set pair_ly [$core yMax]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend columns [[$inst getBBox] xMin]
    }
  }
  set columns [lsort -integer -unique $columns]
  set east_columns [lrange $columns end-1 end]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] in $east_columns} {
      set pair_lx [expr {min($pair_lx, [$box xMin])}]
      set pair_ux [expr {max($pair_ux, [$box xMax])}]
      set pair_ly [expr {min($pair_ly, [$box yMin])}]
    }
  }
  if {$pair_ly <= $array_ly} {
    error "place: the east pair has a macro in the bottom row"
  }
  set queue_cells {}
  foreach inst [$block getInsts] {
    if {[string match u_descent.g_stack* [$inst getName]]} {
      lappend queue_cells $inst
    }
  }
  if {[llength $queue_cells] == 0} {
    error "place: no descent queue flops found"
  }
  set queue_flops [llength $queue_cells]

  # The read multiplexer goes with the entries, or every entry's output
  # crosses the region's edge. A gate joins when at least half of its inputs
  # come from queue cells, up to six levels on from the flops.
  set members [dict create]
  foreach inst $queue_cells {
    dict set members [$inst getName] 1
  }
  set frontier $queue_cells
  for {set level 0} {$level < 6} {incr level} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [$net getITerms] {
          set gate [$load getInst]
          set master [$gate getMaster]
          if {[$load isInputSignal] && ![dict exists $members [$gate getName]] &&
              ![$master isBlock] && ![$master isSequential] && [string match u_descent.* [$gate getName]]} {
            dict set candidates [$gate getName] $gate
          }
        }
      }
    }
    set next {}
    dict for {name gate} $candidates {
      set inputs 0
      set from_queue 0
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        incr inputs
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $members [[$driver getInst] getName]]} {
          incr from_queue
        }
      }
      if {2 * $from_queue >= $inputs} {
        lappend next $gate
      }
    }
    foreach gate $next {
      dict set members [$gate getName] 1
      lappend queue_cells $gate
    }
    set frontier $next
  }

  set queue_region [odb::dbRegion_create $block descent_queue]
  odb::dbBox_create $queue_region $pair_lx [$core yMin] $pair_ux [expr {$pair_ly - $halo}]
  set queue_group [odb::dbGroup_create $queue_region descent_queue]
  foreach inst $queue_cells {
    $queue_group addInst $inst
  }
  puts [format "place: %d descent queue flops and %d gates in (%.1f %.1f) (%.1f %.1f)" $queue_flops \
    [expr {[llength $queue_cells] - $queue_flops}] \
    {*}[lmap value [list $pair_lx [$core yMin] $pair_ux [expr {$pair_ly - $halo}]] \
    {expr {$value / double($dbu)}}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density 0.60

global_placement -timing_driven -routability_driven -density $place_density
write_db $build_dir/3_1_global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports passes over scan_en, which the functional constraints hold at
# 0, so that port gets its buffer by name. Both commands place the buffer at
# its pin, and legalization below moves it into the nearest free row.
set port_buffer BUFx4f_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell $port_buffer -net [get_nets [$scan_enable getName]] \
  -buffer_name scan_en_port -net_name scan_en_port

# Later setup repair took one port buffer out (s_axil_wdata[13]), so every
# buffer on a port net is marked to stay.
set kept_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr kept_buffers
    }
  }
}
puts "place: $kept_buffers port buffers kept"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Setup is repaired ahead of the clock tree as well. Global placement left
# one netlist 300 ps short in the builder's level-1 reduction,
# and repair_design alone recovered only half of that. The repair aims 20 ps
# past zero because legalization takes some of it back.
# The scan enable tree is repaired with the rest. The timer gives the nets
# behind a constant port no real slew, so the case on scan_en is lifted for
# the repair and the constraints are read again after it. Slew is kept 15 %
# inside its limits, because a tree that met at placement came out at 365 ps
# against 320 ps once routed.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin 15
read_sdc $sdc_file
repair_timing -setup -setup_margin 20
detailed_placement
improve_placement
check_placement

# The scan enable must reach the flops through a buffer tree
set max_fanout 0
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set scan_buffers 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr scan_buffers
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set max_fanout [expr {max($max_fanout, $loads)}]
}
puts "place: scan enable tree of $scan_buffers buffers, largest fanout $max_fanout"
if {$scan_buffers == 0} {
  error "place: scan enable drives its loads without a buffer tree"
}

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

# Every endpoint and every clocked register must be constrained
with_output_to_variable setup_report {
  check_setup -unconstrained_endpoints -no_clock
}
if {$setup_report ne ""} {
  puts $setup_report
  error "place: constraints leave endpoints or registers untimed"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $build_dir/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_electrical.rpt
report_design_area

# SLVT share of the standard cells
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, %d SLVT (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Grid drop estimate
# ----------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. Values are those of the extraction rules. Activity is the
# default one, so this is only an estimate ahead of the workload's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
report_power
analyze_power_grid -net VDD
analyze_power_grid -net VSS

write_verilog $build_dir/3_place.v
write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def
