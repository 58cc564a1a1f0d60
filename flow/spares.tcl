# ============================================================================
# spares.tcl   Spare cell clusters placed by floorplan region
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

read_db $build_dir/3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# All LVT and clear of the placement stage's dont_use list. The flop takes
# the master that most of the design's scan flops use.
set gate_kinds {
  inv   {INVx1_ASAP7_75t_L   2}
  buf   {BUFx2_ASAP7_75t_L   2}
  nand2 {NAND2x1_ASAP7_75t_L 2}
  nor2  {NOR2x1_ASAP7_75t_L  2}
  and2  {AND2x2_ASAP7_75t_L  1}
  or2   {OR2x2_ASAP7_75t_L   1}
  xor2  {XOR2x1_ASAP7_75t_L  1}
  aoi22 {AOI22x1_ASAP7_75t_L 1}
  oai22 {OAI22x1_ASAP7_75t_L 1}
}
set tie_master_name TIELOx1_ASAP7_75t_L

set flop_count [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict incr flop_count $name
  }
}
set flop_master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_count] 0]
puts "spares: scan flop master $flop_master_name ([dict get $flop_count $flop_master_name] of the design's scan flops)"

foreach name [concat [lmap spec [dict values $gate_kinds] {lindex $spec 0}] $tie_master_name $flop_master_name] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: no master $name in the kit views"
  }
}

# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------

# The macro array, its columns and its rows, from the macro boxes
set array_lx [$core xMax]
set array_ly [$core yMax]
set array_ux [$core xMin]
set array_uy [$core yMin]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set array_lx [expr {min($array_lx, [$box xMin])}]
  set array_ly [expr {min($array_ly, [$box yMin])}]
  set array_ux [expr {max($array_ux, [$box xMax])}]
  set array_uy [expr {max($array_uy, [$box yMax])}]
}
if {[llength $macro_boxes] == 0} {
  error "spares: no macros in the block"
}
set columns    [lsort -unique -integer -index 0 [lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]
set array_rows [lsort -unique -integer -index 0 [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]

proc has_macro {column row} {
  foreach box $::macro_boxes {
    if {[lindex $box 0] == [lindex $column 0] && [lindex $box 1] == [lindex $row 0]} {
      return 1
    }
  }
  return 0
}

# A gap of 5 um or more between two columns is a pair's channel. Pairs abut
# across the narrower gaps, which hold no rows.
set min_channel [expr {5 * $dbu}]
set regions {}
lappend regions [list west [$core xMin] [$core yMin] $array_lx [$core yMax]]

set free_places {}
set pair 0
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
  lassign [lindex $columns $index] west_lx west_ux
  lassign [lindex $columns [expr {$index + 1}]] east_lx east_ux
  if {$east_lx - $west_ux < $min_channel} {
    continue
  }

  # The channel runs along the rows that hold macros on either side. A row
  # with neither macro is the pair's free place.
  set channel {}
  foreach row $array_rows {
    lassign $row row_ly row_uy
    set west_macro [has_macro [lindex $columns $index] $row]
    set east_macro [has_macro [lindex $columns [expr {$index + 1}]] $row]
    if {$west_macro || $east_macro} {
      if {[llength $channel] == 0} {
        set channel [list $west_ux $row_ly $east_lx $row_uy]
      } else {
        lset channel 3 $row_uy
      }
    } else {
      lappend free_places [list pair$pair $west_lx $row_ly $east_ux $row_uy]
    }
  }
  if {[llength $channel] > 0} {
    lappend regions [concat channel$pair $channel]
  }
  incr pair
}

lappend regions [list east $array_ux [$core yMin] [$core xMax] [$core yMax]]
lappend regions [list south $array_lx [$core yMin] $array_ux $array_ly]

# The north strip is cut at the register file region, which gets clusters of
# its own with their flops on reg_clk.
set register_region [$block findRegion register_file]
if {$register_region eq "NULL"} {
  error "spares: no register_file region in the database"
}
set register_box [lindex [$register_region getBoundaries] 0]
lappend regions [list north $array_lx $array_uy [$register_box xMin] [$core yMax]]
lappend regions [list regfile [$register_box xMin] [$register_box yMin] [$register_box xMax] [$register_box yMax]]
lappend regions [list north [$register_box xMax] $array_uy $array_ux [$core yMax]]
set regions [concat $regions $free_places]

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

# Each region is cut into the fewest equal parts whose corners lie within
# reach of the part's centre, and a cluster is set at every centre. The
# register file region holds exactly two, side by side.
set reach [expr {20.0 * $dbu}]

proc cluster_points {lx ly ux uy} {
  set width  [expr {double($ux - $lx)}]
  set height [expr {double($uy - $ly)}]
  set best {}
  for {set across 1} {$across <= 16} {incr across} {
    set half [expr {$width / (2 * $across)}]
    if {$half >= $::reach} {
      continue
    }
    set along [expr {int(ceil($height / (2 * sqrt($::reach ** 2 - $half ** 2))))}]
    if {$best eq "" || $across * $along < [lindex $best 0] * [lindex $best 1]} {
      set best [list $across $along]
    }
  }
  lassign $best across along
  set points {}
  for {set j 0} {$j < $along} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      lappend points [list [expr {int($lx + ($i + 0.5) * $width / $across)}] \
                           [expr {int($ly + ($j + 0.5) * $height / $along)}]]
    }
  }
  return $points
}

set clusters {}
set region_clusters [dict create]
foreach region $regions {
  lassign $region name lx ly ux uy
  if {$ux - $lx <= 0 || $uy - $ly <= 0} {
    continue
  }
  if {$name eq "regfile"} {
    set points [list [list [expr {$lx + ($ux - $lx) / 4}] [expr {($ly + $uy) / 2}]] \
                     [list [expr {$lx + 3 * ($ux - $lx) / 4}] [expr {($ly + $uy) / 2}]]]
  } else {
    set points [cluster_points $lx $ly $ux $uy]
  }
  foreach point $points {
    set index 0
    if {[dict exists $region_clusters $name]} {
      set index [llength [dict get $region_clusters $name]]
    }
    set cluster ${name}_$index
    dict lappend region_clusters $name $cluster
    lappend clusters [list $cluster $name {*}$point]
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Cells inside a placement region join its group, or legalization would
# push them out of the fence.
proc region_group {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$::block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

set tie_master  [$db findMaster $tie_master_name]
set flop_master [$db findMaster $flop_master_name]
set kept        {}
set spare_flops {}
set kind_count  [dict create]

foreach cluster $clusters {
  lassign $cluster name region x y
  set group [region_group $x $y]
  set cells {}

  set tie [odb::dbInst_create $block $tie_master spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm L] connect $low
  lappend cells $tie
  dict incr kind_count tie

  dict for {kind spec} $gate_kinds {
    lassign $spec master_name count
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set gate [odb::dbInst_create $block $master spare_${name}_${kind}_$copy]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $gate
      dict incr kind_count $kind
    }
  }

  set flop [odb::dbInst_create $block $flop_master spare_${name}_flop]
  [$flop findITerm D] connect $low
  lappend cells $flop
  lappend spare_flops [list $flop [expr {$region eq "regfile" ? "reg_clk" : "core_clk"}]]
  dict incr kind_count flop

  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $cell
    }
    if {$cell ne $flop} {
      lappend kept [$cell getName]
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement

# The spare flops stay free, because the tree builder must move their clock
# pins to its leaf buffers and stops on a kept flop.
set_dont_touch [get_cells $kept]

# ----------------------------------------------------------------------------
# Clocks of the design's flops
# ----------------------------------------------------------------------------

# The clock is traced back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc gated {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

set design_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend design_flops [list $inst [clock_source $inst] [centre $inst]]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Members of a chain in shift order, each as {flop inst} or {lockup inst}.
# The chain ends at the buffer of its own scan output.
proc trace_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "spares: chain $index branches or stops after [llength $members] members"
    }
    set inst [[lindex $next 0] getInst]
    if {[drives_scan_out $inst]} {
      set ports {}
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        lappend ports [$bterm getName]
      }
      if {"scan_out\[$index\]" ni $ports} {
        error "spares: chain $index ends on $ports"
      }
      return $members
    }
    if {[is_lockup $inst]} {
      lappend members [list lockup $inst]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend members [list flop $inst]
      set net [[$inst findITerm QN] getNet]
    }
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "spares: no scan inputs"
}

set chain_of      [dict create]
set lengths_before {}
for {set index 0} {$index < $chain_count} {incr index} {
  set length 0
  foreach member [trace_chain $index] {
    lassign $member kind inst
    if {$kind eq "flop"} {
      dict set chain_of $inst $index
      incr length
    }
  }
  lappend lengths_before $length
}

# ----------------------------------------------------------------------------
# Chain shares
# ----------------------------------------------------------------------------

# The reg_clk spares go to the one chain that holds reg_clk flops. The
# core_clk spares then fill the shortest chains one at a time, so the chains
# end as level as they started.
set reg_chains [lsort -unique [lmap flop $design_flops {
  if {[lindex $flop 1] ne "reg_clk"} continue
  dict get $chain_of [lindex $flop 0]
}]]
if {[llength $reg_chains] != 1} {
  error "spares: reg_clk flops on chains $reg_chains, one chain expected"
}
set reg_chain [lindex $reg_chains 0]

set targets $lengths_before
set core_spares 0
foreach spare $spare_flops {
  if {[lindex $spare 1] eq "reg_clk"} {
    lset targets $reg_chain [expr {[lindex $targets $reg_chain] + 1}]
  } else {
    incr core_spares
  }
}
set after_reg $targets
for {set count 0} {$count < $core_spares} {incr count} {
  set shortest 0
  for {set index 1} {$index < $chain_count} {incr index} {
    if {[lindex $targets $index] < [lindex $targets $shortest]} {
      set shortest $index
    }
  }
  lset targets $shortest [expr {[lindex $targets $shortest] + 1}]
}
set room [lmap target $targets now $after_reg {expr {$target - $now}}]

# ----------------------------------------------------------------------------
# Scan and clock connections
# ----------------------------------------------------------------------------

# Each spare is offered the nearest flop of its clock on every chain, and the
# nearest offers are taken first while a chain has room.
set nearest [dict create]
set offers  {}
foreach spare $spare_flops {
  lassign $spare inst clock
  set point [centre $inst]
  foreach flop $design_flops {
    lassign $flop design_inst design_clock design_point
    if {$design_clock ne $clock} {
      continue
    }
    set chain    [dict get $chain_of $design_inst]
    set distance [distance $point $design_point]
    if {![dict exists $nearest $inst $chain] || $distance < [lindex [dict get $nearest $inst $chain] 0]} {
      dict set nearest $inst $chain [list $distance $design_inst]
    }
  }
  dict for {chain best} [dict get $nearest $inst] {
    lappend offers [list [lindex $best 0] $inst $chain $clock]
  }
}

set chain_choice [dict create]
foreach offer [lsort -integer -index 0 $offers] {
  lassign $offer distance inst chain clock
  if {[dict exists $chain_choice $inst]} {
    continue
  }
  if {$clock eq "core_clk"} {
    if {[lindex $room $chain] <= 0} {
      continue
    }
    lset room $chain [expr {[lindex $room $chain] - 1}]
  }
  dict set chain_choice $inst $chain
}
if {[dict size $chain_choice] != [llength $spare_flops]} {
  error "spares: [expr {[llength $spare_flops] - [dict size $chain_choice]}] spare flops found no chain with room"
}

# The last spares to choose find only far chains left, so two core_clk spares
# swap chains wherever that shortens the longer of their two links.
proc link {inst chain} {
  return [lindex [dict get $::nearest $inst $chain] 0]
}

set core_spare_insts [lmap spare $spare_flops {
  if {[lindex $spare 1] ne "core_clk"} continue
  lindex $spare 0
}]
set swapped 1
while {$swapped} {
  set swapped 0
  foreach first $core_spare_insts {
    foreach second $core_spare_insts {
      set first_chain  [dict get $chain_choice $first]
      set second_chain [dict get $chain_choice $second]
      if {$first_chain == $second_chain} {
        continue
      }
      set now  [expr {max([link $first $first_chain], [link $second $second_chain])}]
      set then [expr {max([link $first $second_chain], [link $second $first_chain])}]
      if {$then < $now} {
        dict set chain_choice $first $second_chain
        dict set chain_choice $second $first_chain
        set swapped 1
      }
    }
  }
}

# Each spare shifts ahead of its nearest flop on the chosen chain
set placed_spares [dict create]
dict for {inst chain} $chain_choice {
  lassign [dict get $nearest $inst $chain] distance neighbour
  dict set placed_spares $inst [list $chain $neighbour $distance]

  set si [$neighbour findITerm SI]
  set previous [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $previous
  set output [odb::dbNet_create $block [$inst getName]_qn]
  [$inst findITerm QN] connect $output
  $si connect $output
}

# Clock from the nearest flop of the same clock that no gate stands in front
# of, and scan enable from the nearest flop
foreach spare $spare_flops {
  lassign $spare inst clock
  set point [centre $inst]
  set clock_best {}
  set enable_best {}
  foreach flop $design_flops {
    lassign $flop design_inst design_clock design_point
    set distance [distance $point $design_point]
    if {$enable_best eq "" || $distance < [lindex $enable_best 0]} {
      set enable_best [list $distance [[$design_inst findITerm SE] getNet]]
    }
    if {$design_clock ne $clock} {
      continue
    }
    set clock_net [[$design_inst findITerm CLK] getNet]
    if {[gated $clock_net]} {
      continue
    }
    if {$clock_best eq "" || $distance < [lindex $clock_best 0]} {
      set clock_best [list $distance $clock_net]
    }
  }
  if {$clock_best eq ""} {
    error "spares: no ungated $clock flop for [$inst getName]"
  }
  [$inst findITerm CLK] connect [lindex $clock_best 1]
  [$inst findITerm SE] connect [lindex $enable_best 1]
}

# ----------------------------------------------------------------------------
# Chains with the spares
# ----------------------------------------------------------------------------

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Each flop shifts the complement of SI to QN. A lockup latch passes its D to Q while its clock is low."
puts $chain_file "# A scan output is the last QN through a buffer. Spare flops (spare_*) are chain members like any other."
set lengths_after {}
for {set index 0} {$index < $chain_count} {incr index} {
  set segments {}
  set lines {}
  set length 0
  foreach member [trace_chain $index] {
    lassign $member kind inst
    set clock [clock_source $inst]
    if {$kind eq "lockup"} {
      lappend lines "  lockup [$inst getName] $clock"
      continue
    }
    if {[llength $segments] == 0 || [lindex $segments end 0] ne $clock} {
      lappend segments [list $clock 0]
    }
    lset segments end 1 [expr {[lindex $segments end 1] + 1}]
    lappend lines "  [string map {\\ {}} [$inst getName]]"
    incr length
  }
  lappend lengths_after $length
  set summary [join [lmap segment $segments {join $segment " "}] ", "]
  puts $chain_file "chain $index $length flops: $summary"
  puts $chain_file [join $lines \n]
  puts "spares: chain $index, [lindex $lengths_before $index] flops before, $length with spares ($summary)"
}
close $chain_file
if {$lengths_after ne $targets} {
  error "spares: chain lengths $lengths_after, $targets planned"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "spares: %d clusters, %d cells" [llength $clusters] [expr {[llength $kept] + [llength $spare_flops]}]]
dict for {kind count} $kind_count {
  puts [format "spares:   %-6s %4d" $kind $count]
}
dict for {region names} $region_clusters {
  puts [format "spares: %-9s %2d clusters" $region [llength $names]]
}
foreach cluster $clusters {
  lassign $cluster name region
  set flop [$block findInst spare_${name}_flop]
  lassign [dict get $placed_spares $flop] chain neighbour distance
  lassign [centre $flop] x y
  puts [format "spares:   %-12s flop at (%6.1f, %6.1f) %-8s chain %d, %.1f um from %s" $name \
    [microns $x] [microns $y] [clock_source $flop] $chain [microns $distance] [$neighbour getName]]
}

write_verilog $build_dir/3_spares.v
write_db  $build_dir/3_spares.odb
write_def $build_dir/3_spares.def
