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

set flops    [dict create core_clk {} reg_clk {}]
set clock_of [dict create]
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
  dict set clock_of $inst $clock
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gap {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Bands about two flop pitches high run west to east and back, from the south
# edge up.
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

# ----------------------------------------------------------------------------
# Runs of equal length
# ----------------------------------------------------------------------------

# The reg_clk flops of the north strip follow the core_clk flops, whose order
# ends in the north. Eight runs cut from that order differ by one flop at
# most, and only the last run holds both clocks.
set order [concat [serpentine [dict get $flops core_clk]] [serpentine [dict get $flops reg_clk]]]
set total [llength $order]

set runs {}
for {set part 0} {$part < $chains} {incr part} {
  set run [lrange $order [expr {$part * $total / $chains}] [expr {($part + 1) * $total / $chains - 1}]]
  set segments {}
  foreach inst $run {
    set clock [dict get $clock_of $inst]
    if {[llength $segments] == 0 || [lindex $segments end 0] ne $clock} {
      lappend segments [list $clock {}]
    }
    lset segments end 1 [concat [lindex $segments end 1] [list $inst]]
  }
  lappend runs $segments
}

# ----------------------------------------------------------------------------
# Mixed run
# ----------------------------------------------------------------------------

# The reg_clk segment leads, so the lockup latch hangs on the reg_clk tree.
# Its insertion spreads over about 10 ps, so the latch closes with the flop
# that feeds it, and it opens half a shift period ahead of any core_clk leaf.
# Each segment is turned so that the two meet at their nearest ends.
set mixed 0
for {set index 0} {$index < $chains} {incr index} {
  set segments [lindex $runs $index]
  if {[llength $segments] == 1} {
    continue
  }
  if {[llength $segments] != 2 || [lindex $segments 1 0] ne "reg_clk"} {
    error "scan_stitch: run $index has segments [lmap segment $segments {lindex $segment 0}]"
  }
  set leading  [lindex $segments 1 1]
  set trailing [lindex $segments 0 1]
  set best {}
  foreach first [list $leading [lreverse $leading]] {
    foreach second [list $trailing [lreverse $trailing]] {
      set length [gap [lindex $first end] [lindex $second 0]]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $first $second]
      }
    }
  }
  lset runs $index [list [list reg_clk [lindex $best 1]] [list core_clk [lindex $best 2]]]
  incr mixed
}
if {$mixed > 1} {
  error "scan_stitch: $mixed runs hold both clocks, one expected"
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
set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Each flop shifts the complement of SI to QN. A lockup latch passes its D to Q while its clock is low."
puts $chain_file "# A scan output is the last QN through a buffer."
for {set index 0} {$index < $chains} {incr index} {
  set segments [lindex $runs $index]
  set scan_in  [port_net "scan_in\[$index\]"]
  set scan_out [port_net "scan_out\[$index\]"]

  # A run of one clock starts at the end nearer its scan input
  set in_pin [$block findBTerm "scan_in\[$index\]"]
  if {[llength $segments] == 1} {
    set run [lindex $segments 0 1]
    if {[distance [lindex $run end] $in_pin] < [distance [lindex $run 0] $in_pin]} {
      lset segments 0 1 [lreverse $run]
    }
  }

  set previous $scan_in
  set last     ""
  set members  {}
  foreach segment $segments {
    lassign $segment clock run

    # Lockup latch on the clock of the flop before it, placed by that flop
    if {$last ne ""} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $previous
      lassign [$last getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend members "lockup [$latch getName] $last_clock"
    }

    foreach inst $run {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
      lappend members [string map {\\ {}} [$inst getName]]
    }
    set last       [lindex $run end]
    set last_clock $clock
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
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set summary [join [lmap segment $segments {format "%s %d" [lindex $segment 0] [llength [lindex $segment 1]]}] ", "]
  set length  [llength [concat {*}[lmap segment $segments {lindex $segment 1}]]]
  puts $chain_file "chain $index $length flops: $summary"
  foreach member $members {
    puts $chain_file "  $member"
  }
  puts "scan_stitch: chain $index, $length flops ($summary)"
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
