# ============================================================================
# cts.tcl   Clock trees, then setup and hold repair
# ============================================================================

read_db $::env(BUILD_DIR)/[expr {[info exists ::env(CTS_START)] ? $::env(CTS_START) : "3_place.odb"}]
source [file join [file dirname [info script]] corners.tcl]

read_sdc $sdc_file
source $kit_dir/setRC.tcl

# Clock wires are estimated on M5, whose resistance is far below the
# platform's clock wire value.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# The half-size cells stay barred, except the HB delay cells that hold
# repair is best served by.
set_dont_use {*x1p*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use [get_lib_cells -filter "name !~ HB*" *xp*_ASAP7*]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro leaves
# ----------------------------------------------------------------------------

# One macro clock pin loads a leaf like about 54 flops, so the two macros
# that face each other across a channel get a leaf buffer of their own,
# placed between their clock pins. The builder balances the branch behind
# each of these buffers with the rest of the tree.
set sram_master  fakeram_256x64
set leaf_cell    BUFx6f_ASAP7_75t_L
set leaf_reach   20.0

set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row [expr {[[$inst getBBox] yMin] / $dbu}]
  lappend sram_clocks [list $row $x $y [$inst getName]]
}
if {[llength $sram_clocks] != 22} {
  error "cts: [llength $sram_clocks] clock pins of $sram_master, 22 expected"
}

# Macros in one row whose clock pins lie within a channel's reach of each
# other share a leaf.
set leaves {}
foreach sram [lsort -real -index 1 [lsort -real -index 0 $sram_clocks]] {
  lassign $sram row x y name
  set joined 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] leaf_row leaf_x members
    if {abs($leaf_row - $row) < 0.01 && abs($leaf_x - $x) < $leaf_reach} {
      lset leaves $index 2 [concat $members [list [list $x $y $name]]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend leaves [list $row $x [list [list $x $y $name]]]
  }
}

# Where the macros' clocks are gated (release 1.2), the leaf drives the clock
# pins of the gates in front of its macros, and each gate drives its macros
# through a buffer of its own, because the gate alone would reach the macro
# pins at SS with far more than the 60 ps slew limit. The gate and its buffer
# are placed at the middle of their macros' clock pins.
proc macro_clock_gate {macro_name} {
  set clock_pin [[[ord::get_db_block] findInst $macro_name] findITerm clk]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return ""
  }
  return $gate
}

set gated_buffer_cell BUFx6f_ASAP7_75t_L
set gate_names {}
set leaf_count 0
foreach leaf $leaves {
  lassign $leaf row x members
  set sinks {}
  set gated [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member pin_x pin_y name
    set gate [macro_clock_gate $name]
    if {$gate eq ""} {
      lappend sinks [get_pins $name/clk]
    } else {
      dict lappend gated $gate $member
    }
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  set count [llength $members]
  set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  dict for {gate gated_members} $gated {
    set gate_name [$gate getName]
    set loads {}
    set gate_x 0.0
    set gate_y 0.0
    foreach member $gated_members {
      lassign $member pin_x pin_y name
      lappend loads [get_pins $name/clk]
      set gate_x [expr {$gate_x + $pin_x}]
      set gate_y [expr {$gate_y + $pin_y}]
    }
    set gate_x [expr {$gate_x / [llength $loads]}]
    set gate_y [expr {$gate_y / [llength $loads]}]
    $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    $gate setPlacementStatus PLACED
    set gate_index [llength $gate_names]
    set buffer [insert_buffer -buffer_cell $gated_buffer_cell -load_pins $loads -location [list $gate_x $gate_y] \
                  -buffer_name sram_clock_gated_$gate_index -net_name sram_clock_gated_$gate_index]
    set_dont_touch $buffer
    lappend sinks [get_pins $gate_name/CLK]
    lappend gate_names $gate_name
    puts [format "cts: gate %s at (%.2f, %.2f) drives %d macros through sram_clock_gated_%d" \
      $gate_name $gate_x $gate_y [llength $loads] $gate_index]
  }

  set buffer [insert_buffer -buffer_cell $leaf_cell -load_pins $sinks -location $location \
                -buffer_name sram_clock_leaf_$leaf_count -net_name sram_clock_leaf_$leaf_count]
  set_dont_touch $buffer
  if {[dict size $gated] > 0} {
    puts [format "cts: leaf %d at (%.2f, %.2f) drives %d gates of %d macros" $leaf_count {*}$location [dict size $gated] $count]
  } else {
    puts [format "cts: leaf %d at (%.2f, %.2f) drives %d macros" $leaf_count {*}$location $count]
  }
  incr leaf_count
}
if {$leaf_count != 11} {
  error "cts: $leaf_count macro leaves, one for each of the 11 macro pairs expected"
}
if {[llength $gate_names] != 0 && [llength $gate_names] != 14} {
  error "cts: [llength $gate_names] macro clock gates, 14 expected, one for each logical bank and copy"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Skew is bounded so that the builder does not spend it on timing. The slew
# is aimed at 50 ps at SS, because routing added up to 1 ps over a 60 ps aim
# and the clock pin limit is 60 ps.
# A derivative's settings may add options of the tree builder.
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set max_skew     40
set max_slew     50
set tree_options {}
set tree_gate_cells {}
source_layout_settings
if {[llength $tree_gate_cells] > 0} {
  unset_dont_use [get_lib_cells $tree_gate_cells]
}

clock_tree_synthesis \
  -buf_list    $tree_buffers \
  -root_buf    BUFx12f_ASAP7_75t_L \
  -max_skew    $max_skew \
  -max_slew    $max_slew \
  {*}$tree_options

report_cts -out_file $build_dir/4_cts_tree.rpt

# ----------------------------------------------------------------------------
# Register clock balance
# ----------------------------------------------------------------------------

# The builder can leave the register file's short tree ahead of the core
# tree. Delay is then added at its root until its mean arrival at SS meets
# the core tree's, because paths between the two clocks are timed as
# synchronous. mean_clock_arrival comes from the sign-off procedures that the
# SDC sources.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set balance_cell  BUFx4f_ASAP7_75t_L
set balance_limit 16
set stage_delay   15.0
set port_net      [[[$block findBTerm reg_clk] getNet] getName]

for {set stage 0} {$stage <= $balance_limit} {incr stage} {
  set gap [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival reg_clk ss]}]
  if {$stage > 0} {
    set stage_delay [expr {max(1.0, $last_gap - $gap)}]
  }
  puts [format "cts: reg_clk mean arrival %.1f ps before core_clk with %d delay stages" $gap $stage]
  if {$gap < $stage_delay / 2 || $stage == $balance_limit} {
    break
  }
  set root [lindex [[[$block findBTerm reg_clk] getNet] getITerms] 0]
  set location [lmap value [[$root getInst] getLocation] {expr {$value / double($dbu)}}]
  set buffer [insert_buffer -buffer_cell $balance_cell -net [get_nets $port_net] -location $location \
                -buffer_name reg_clk_balance_$stage -net_name reg_clk_balance_$stage]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set last_gap $gap
}

detailed_placement

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree is built, so it is read again here.
read_sdc $sdc_file

set setup_margin 10
set hold_margin  10

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold_behind_ports $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_latency -scenes $corner -digits 1
}
foreach corner $timing_corners {
  puts "cts: worst setup and hold at $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $build_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_cts_electrical.rpt
report_design_area

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
