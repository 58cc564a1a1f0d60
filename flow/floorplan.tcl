# ============================================================================
# floorplan.tcl   Die, macro array, pins and taps of ccu
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# ----------------------------------------------------------------------------
# Netlist and physical views
# ----------------------------------------------------------------------------

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef

read_verilog $netlist
link_design ccu
read_sdc $sdc_file
source $kit_dir/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was derived from the netlist frozen with the RTL, whose cells
# and macros filled 54 % of a 1.6:1 core (CCU specification, section 8). It
# is fixed from then on, so that later changes and ECOs keep the outline. A
# derivative's settings file gives its own die, whose core keeps the margins
# and must hold whole rows and sites.
set margin_x    2.160
set margin_y    1.350
set die_size    {256.608 160.380}
source_layout_settings
lassign $die_size die_width die_height
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
foreach {length pitch} [list $core_width [microns [$site getWidth]] $core_height [microns [$site getHeight]]] {
  if {abs($length / $pitch - round($length / $pitch)) > 1e-6} {
    error "floorplan: core of $core_width x $core_height um is not whole sites and rows"
  }
}
set core_lx     $margin_x
set core_ly     $margin_y
set core_ux     [expr {$margin_x + $core_width}]
set core_uy     [expr {$margin_y + $core_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro array
# ----------------------------------------------------------------------------

# Every memory position must match exactly one fakeram_256x64. The hierarchy
# separator differs between netlists, so any one character is accepted there.
set sram_master fakeram_256x64
set srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match fakeram_256x128* $master_name]} {
    error "floorplan: withdrawn macro [$inst getName] ($master_name) in the netlist"
  }
  if {$master_name eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 22} {
  error "floorplan: [llength $srams] instances of $sram_master, 22 expected"
}

proc find_sram {position} {
  set found {}
  foreach inst $::srams {
    if {[string match "*u_mem?${position}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $position matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set sram_lef     [[ord::get_db] findMaster $sram_master]
set macro_width  [microns [$sram_lef getWidth]]
set macro_height [microns [$sram_lef getHeight]]
set channel      12.0
set pair_gap     1.08
set row_gap      1.08
set track_grid   0.048
set pair_width   [expr {2 * $macro_width + $channel}]
set array_width  [expr {4 * $pair_width + 3 * $pair_gap}]
set array_height [expr {3 * $macro_height + 2 * $row_gap}]

# The builder strip west of the array takes 30 % of the spare width, but at
# least 15.1 um, which keeps its rows over 14 um in whole sites beside the
# halo. The projection, descent and verdict strip east of it takes the rest.
# The north strip holds the register file and the clock trunk.
set west_strip [expr {max(0.30 * ($core_width - $array_width), 15.1)}]
set array_x [expr {$core_lx + $west_strip}]
set array_y [expr {$core_ly + 0.40 * ($core_height - $array_height)}]

# Rows from the top: copy 0 of the base banks, copy 1 of the base banks, then
# level 1 and the shared level 2/3 macro with both copies side by side.
set array_rows {
  2 {{c0_l0b0_lo c0_l0b0_hi} {c0_l0b1_lo c0_l0b1_hi} {c0_l0b2_lo c0_l0b2_hi} {c0_l0b3_lo c0_l0b3_hi}}
  1 {{c1_l0b0_lo c1_l0b0_hi} {c1_l0b1_lo c1_l0b1_hi} {c1_l0b2_lo c1_l0b2_hi} {c1_l0b3_lo c1_l0b3_hi}}
  0 {{c0_l1b0 c1_l1b0}       {c0_l1b1 c1_l1b1}       {c0_l23 c1_l23}}
}

set channels {}
foreach {row pairs} $array_rows {
  set y [snap [expr {$array_y + $row * ($macro_height + $row_gap)}] $track_grid]
  set pair 0
  foreach names $pairs {
    set west_x [snap [expr {$array_x + $pair * ($pair_width + $pair_gap)}] $track_grid]
    set east_x [snap [expr {$west_x + $macro_width + $channel}] $track_grid]
    lassign $names west_name east_name
    set west [find_sram u_sram_$west_name]
    set east [find_sram u_sram_$east_name]
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    dict set channels $pair [list [expr {$west_x + $macro_width}] $east_x]
    incr pair
  }
}

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

set halo_x         1.0
set halo_y         1.0
set tap_distance   25
set short_row      14.0
set channel_bottom [expr {$array_y - $halo_y}]
set channel_top    [expr {$array_y + $array_height + $halo_y}]

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

proc in_channel {row} {
  set box [$row getBBox]
  set lx [microns [$box xMin]]
  set ux [microns [$box xMax]]
  set y  [microns [$box yMin]]
  if {$y < $::channel_bottom || $y > $::channel_top} {
    return 0
  }
  dict for {pair span} $::channels {
    lassign $span channel_lx channel_ux
    if {$lx >= $channel_lx - 0.001 && $ux <= $channel_ux + 0.001} {
      return 1
    }
  }
  return 0
}

proc row_taps {row} {
  set box [$row getBBox]
  set taps 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::tap_master} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      incr taps
    }
  }
  return $taps
}

# Row pieces under 14 um beside a macro can be left without a tap, and every
# channel row is one. A channel row without a tap gets one at its west end.
set tap_lef [[ord::get_db] findMaster $tap_master]
set channel_rows 0
set added_taps   0
foreach row [$block getRows] {
  if {![in_channel $row]} {
    continue
  }
  incr channel_rows
  if {[row_taps $row] > 0} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_lef "TAP_CHANNEL_[incr added_taps]"]
  set origin [$row getOrigin]
  $tap setOrient [$row getOrient]
  $tap setLocation [lindex $origin 0] [lindex $origin 1]
  $tap setPlacementStatus LOCKED
}
puts "floorplan: $channel_rows channel rows, $added_taps taps added in them"

# Short row pieces outside the channels would hold cells with no tap in
# reach. They are removed with their end cells and closed to placement.
set short_rows {}
foreach row [$block getRows] {
  if {![in_channel $row] && [microns [[$row getBBox] dx]] < $short_row} {
    lappend short_rows $row
  }
}
foreach row $short_rows {
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] getName] eq $tap_master && [$cell yMin] == [$box yMin] &&
        [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      odb::dbInst_destroy $inst
    }
  }
  create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  odb::dbRow_destroy $row
}
puts "floorplan: [llength $short_rows] short rows outside the channels removed"

# Channel check
set untapped {}
foreach row [$block getRows] {
  if {[in_channel $row] && [row_taps $row] == 0} {
    lappend untapped [$row getName]
  }
}
if {$channel_rows == 0 || [llength $untapped] > 0} {
  error "floorplan: channel rows without a tap: $untapped"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set centre_x [expr {$die_width / 2}]
set clock_span 6.0

set_io_pin_constraint -pin_names [port_names {s_disp_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {s_prim_* m_verdict_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {s_axil_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n reg_clk reg_rst_n}] \
  -region top:[expr {$centre_x - $clock_span}]-[expr {$centre_x + $clock_span}]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:*

# A later layout of the same abstract takes every pin shape from the
# floorplan of release 1.0 (PIN_DEF), because the pin placer's result moves
# with the netlist and the LEF abstract must stay as it was released. On
# another die each pin keeps its edge and its order along it: its position
# is scaled to the new edge length and snapped to its layer's next free
# track, at least the source's closest spacing after the pin before it.
proc track_pattern {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set handle [open $def_file]
  set text [read $handle]
  close $handle

  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != $::dbu} {
    error "floorplan: $def_file is not in $::dbu units a micron"
  }
  if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> old_width old_height]} {
    error "floorplan: no DIEAREA from the origin in $def_file"
  }
  if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> pins]} {
    error "floorplan: no PINS section in $def_file"
  }
  set die [$block getDieArea]
  set new_width  [$die xMax]
  set new_height [$die yMax]

  # Pins by edge, in order along it
  set pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set edges [dict create west {} east {} south {} north {}]
  foreach {-> name layer lx ly ux uy x y} [regexp -all -inline -- $pattern $pins] {
    set gaps [dict create west $x east [expr {$old_width - $x}] south $y north [expr {$old_height - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    dict lappend edges $edge [list $along $name $layer $lx $ly $ux $uy $x $y]
  }

  set count 0
  set moved 0
  dict for {edge list} $edges {
    set horizontal [expr {$edge in {west east}}]
    set ratio [expr {$horizontal ? double($new_height) / $old_height : double($new_width) / $old_width}]
    set sorted [lsort -integer -index 0 $list]
    set spacing inf
    foreach first [lrange $sorted 0 end-1] second [lrange $sorted 1 end] {
      set spacing [expr {min($spacing, [lindex $second 0] - [lindex $first 0])}]
    }
    set previous -inf
    foreach pin $sorted {
      lassign $pin along name layer lx ly ux uy x y
      if {$new_width != $old_width || $new_height != $old_height} {
        lassign [track_pattern $layer [expr {$horizontal ? "y" : "x"}]] origin step
        set target [expr {max($along * $ratio, $previous + $spacing)}]
        set along  [expr {$origin + $step * int(ceil(($target - $origin) / double($step) - 0.5))}]
        if {$along < $previous + $spacing} {
          incr along $step
        }
        switch $edge {
          west  { set y $along }
          east  { set y $along; set x [expr {$x + $new_width - $old_width}] }
          south { set x $along }
          north { set x $along; set y [expr {$y + $new_height - $old_height}] }
        }
        incr moved
      }
      set previous $along
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "floorplan: pin $name of $def_file is no port of the netlist"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]
      $bpin setPlacementStatus PLACED
      incr count
    }
  }

  set ports [llength [$block getBTerms]]
  if {$count != $ports} {
    error "floorplan: $count pins read from $def_file for $ports ports"
  }
  if {$moved > 0} {
    foreach name {core_clk core_rst_n reg_clk reg_rst_n} {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $::dbu - $::centre_x)}]
      if {$offset > $::clock_span} {
        error "floorplan: $name lies [format %.3f $offset] um from the north centre"
      }
    }
  }
  puts "floorplan: $count pins copied from $def_file, $moved of them scaled to the new die"
}

if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
  copy_pins $::env(PIN_DEF)
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
