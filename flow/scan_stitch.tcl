# ============================================================================
# scan_stitch.tcl   Eight scan chains stitched by location
# ============================================================================

# Sourced by place.tcl after global placement, with the design loaded.

set block        [ord::get_db_block]
set db           [ord::get_db]
set chains       8
set sync_pattern {*u_*_rst?sync_stage*}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The clock is traced back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set flops [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $sync_pattern [$inst getName]]} {
    error "scan_stitch: synchronizer [$inst getName] is a scan flop"
  }
  set clock [clock_source $inst]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}
set core_count [llength [dict get $flops core_clk]]
set reg_count  [llength [dict get $flops reg_clk]]
set total      [expr {$core_count + $reg_count}]

# The reg_clk flops get the share of the eight chains nearest to their share
# of the flops, and at least one chain.
set reg_chains  [expr {max(1, round(double($chains) * $reg_count / $total))}]
set core_chains [expr {$chains - $reg_chains}]

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands about two flop pitches high run west to east and back, from the south
# edge up. The list is then cut into equal runs, one a chain.
proc serpentine {insts} {
  set die  [$::block getDieArea]
  set band [expr {max(1080, int(2.0 * sqrt(double([$die dx]) * [$die dy] / max(1, [llength $insts]))))}]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_even {insts parts} {
  set runs {}
  set count [llength $insts]
  for {set part 0} {$part < $parts} {incr part} {
    lappend runs [lrange $insts [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $runs
}

set runs {}
foreach run [split_even [serpentine [dict get $flops core_clk]] $core_chains] {
  lappend runs [list core_clk $run]
}
foreach run [split_even [serpentine [dict get $flops reg_clk]] $reg_chains] {
  lappend runs [list reg_clk $run]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

proc distance {inst bterm} {
  lassign [centre $inst] x y
  set box [$bterm getBBox]
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Each flop shifts the complement of SI to QN. A scan output is the last QN through a buffer."
set index 0
foreach item $runs {
  lassign $item clock run
  set scan_in  [port_net "scan_in\[$index\]"]
  set scan_out [port_net "scan_out\[$index\]"]

  # A run starts at the end nearer its scan input
  set in_pin [$block findBTerm "scan_in\[$index\]"]
  if {[distance [lindex $run end] $in_pin] < [distance [lindex $run 0] $in_pin]} {
    set run [lreverse $run]
  }

  set previous $scan_in
  foreach inst $run {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # The output drops its constant driver and takes a buffer from the last QN
  foreach iterm [$scan_out getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$driver getITerms] {
      if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  lassign [[lindex $run end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $index $clock [llength $run]"
  foreach inst $run {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  puts "scan_stitch: chain $index on $clock, [llength $run] flops"
  incr index
}
close $chain_file

# The temporary scan input must be left with its tie cell alone
set scan_tie [$block findNet scan_si_tie]
foreach iterm [$scan_tie getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
    error "scan_stitch: [$inst getName] still on the temporary scan input"
  }
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $scan_tie

global_connect
