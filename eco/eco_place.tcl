# ============================================================================
# eco_place.tcl   ECO 1 netlist edit and placement on release 1.0
# ============================================================================

set release_dir $::env(RELEASE_DIR)
set eco_edit    $::env(ECO_EDIT)

read_db $release_dir/6_final.odb

source [file join [file dirname [info script]] .. flow corners.tcl]

set ::clock_tree_built 1
read_sdc $sdc_file
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Fill out, unchanged cells locked
# ----------------------------------------------------------------------------

# Fill is put back after placement, under its own names, wherever no new
# cell took its sites.
set fill_records {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILLER)} $master]} {
    lappend fill_records [list [$inst getName] $master {*}[$inst getLocation] \
                            [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
puts "eco: [llength $fill_records] fill cells out, [llength $locked] cells locked"

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

source $eco_edit
puts "eco: [llength $eco_added] cells added, [llength $eco_removed] removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, over a
# few rounds so that cells deep in a cone follow their neighbours. Clock and
# scan enable nets are left out, since their pins are everywhere.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set round 0} {$round < 10} {incr round} {
  foreach inst $eco_added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        lassign [cell_center $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

foreach inst $eco_added {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Clock leaves and scan chains of the new flops
# ----------------------------------------------------------------------------

proc nearest {inst names} {
  lassign [cell_center $inst] x y
  set best ""
  set best_distance 0
  foreach name $names {
    set peer [$::block findInst $name]
    lassign [cell_center $peer] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  return $best
}

# Each new flop takes the leaf net of the nearest flop of its own clock, and
# goes into that flop's chain just ahead of the nearest chain flop of the
# same clock, so no chain gains a clock change.
foreach inst $eco_registers {
  set name [$inst getName]

  set clock_peer [nearest $inst [dict get $eco_clock_peers $name]]
  set leaf_net [[$clock_peer findITerm CLK] getNet]
  eco_connect $inst CLK [$leaf_net getName]

  # A chain flop on the same leaf keeps the shift hold of its link.
  set same_leaf {}
  foreach peer [dict get $eco_scan_peers $name] {
    if {[[[$block findInst $peer] findITerm CLK] getNet] eq $leaf_net} {
      lappend same_leaf $peer
    }
  }
  if {[llength $same_leaf] == 0} {
    set same_leaf [dict get $eco_scan_peers $name]
  }
  set scan_peer [nearest $inst $same_leaf]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_q]
    [$inst findITerm QN] connect $output_net
  }
  eco_connect $inst SI [[[$scan_peer findITerm SI] getNet] getName]
  eco_connect $inst SE [[[$scan_peer findITerm SE] getNet] getName]
  eco_connect $scan_peer SI [$output_net getName]
  puts "eco: $name on [[[$clock_peer findITerm CLK] getNet] getName], ahead of [$scan_peer getName] in its chain"
}

# Cells that the edit removed are no longer there.
# ----------------------------------------------------------------------------
# Timing repair of the new logic
# ----------------------------------------------------------------------------

# The new cells are timed on global routes and repaired while every cell of
# release 1.0 is held, so repair sizes and buffers only the new logic.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50
estimate_parasitics -global_routing

foreach corner $timing_corners {
  puts "eco: worst setup and hold at $corner before repair"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}

set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use [get_lib_cells -filter "name !~ HB*" *xp*_ASAP7*]

set eco_names {}
foreach inst $eco_added {
  lappend eco_names [$inst getName]
}
# Every cell and net of release 1.0 is held, but for the signal nets that
# reach a new cell's data pins. Without the nets held, repair buffered old
# paths of the projection pipeline that were near its margin.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach inst $eco_added {
  if {[string match eco1_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE}} {
      $net setDoNotTouch 0
    }
  }
}

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}

# Pin swaps, and the cone rebuilds that come with them, are left out, so the
# new logic keeps the form that synthesis gave it.
set setup_margin 30
repair_design -slew_margin 15
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# New and resized cells of the repair. Repair may also have taken out some
# of the copied buffers.
set repair_added {}
set repair_resized {}
set repair_removed {}
set eco_added {}
foreach name $eco_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend repair_removed $name
  } else {
    lappend eco_added $inst
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    lappend repair_added $inst
    lappend eco_added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend eco_touched [[$iterm getNet] getName]
      }
    }
  } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend repair_resized $name
  }
}
puts "eco: repair added [llength $repair_added] cells, resized [llength $repair_resized] and took out [llength $repair_removed] of the new ones"

global_route -congestion_iterations 50
estimate_parasitics -global_routing
foreach corner $timing_corners {
  puts "eco: worst setup and hold at $corner after repair"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Fill back
# ----------------------------------------------------------------------------

# Sites taken by new cells, by row
set taken [dict create]
foreach inst $eco_added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set fill_removed {}
foreach record $fill_records {
  lassign $record name master x y orient status
  set fill_master [$db findMaster $master]
  set width [$fill_master getWidth]
  set clash 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $fill_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

set fill_cells {}
foreach vt $vt_flavours {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement

set fill_added 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr fill_added
  }
}
puts "eco: [llength $fill_removed] fill cells gave way, $fill_added new fill cells"

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# The router keeps every sound wire, so the wires of each net whose pins
# changed are taken out and routed again from new guides.
set rerouted 0
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires taken out of $rerouted nets"

# ----------------------------------------------------------------------------
# Record of the edit
# ----------------------------------------------------------------------------

set handle [open $build_dir/eco_cells.txt w]
foreach inst $eco_added {
  set box [$inst getBBox]
  puts $handle "added [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]"
}
foreach name $eco_removed {
  puts $handle "removed $name"
}
foreach name $fill_removed {
  puts $handle "fill_removed $name"
}
foreach inst $repair_added {
  puts $handle "repair_added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $repair_removed {
  puts $handle "repair_removed $name"
}
foreach name $repair_resized {
  puts $handle "repair_resized $name [dict get $before_repair $name] [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort -unique $eco_touched] {
  puts $handle "net $name"
}
close $handle

write_db  $build_dir/5_eco_place.odb
write_def $build_dir/5_eco_place.def
