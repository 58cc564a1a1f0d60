# ============================================================================
# scan_reorder.tcl   Scan chains reordered by clock leaf
# ============================================================================

# Sourced by cts.tcl once the tree is built. Each chain keeps its flops, its
# ends and its lockup latches. Flops that share a leaf net are stitched in a
# row, because two neighbours on different leaves can see 20 ps or more of
# skew, which hold repair would otherwise pad with buffers on the SI pin.

set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_trace.tcl]

# A repeater left with no loads goes, and so does the one before it
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Takes from items of {x y payload} the one nearest to point
proc take_nearest {itemsVar point} {
  upvar $itemsVar items
  set best 0
  set best_distance inf
  set index 0
  foreach item $items {
    set gap [distance $point $item]
    if {$gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  set item [lindex $items $best]
  set items [lreplace $items $best $best]
  return $item
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# A chain is cut into segments at its lockup latches. Each segment ends on the
# D pin of a latch or on the scan output's buffer.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set segments {}
  set flops {}
  set tail NULL
  while {$tail eq "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "scan_reorder: chain $index branches or stops after [llength $flops] flops"
    }
    set iterm [lindex $next 0]
    set inst  [$iterm getInst]
    set pin   [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } elseif {$pin eq "D" && [is_lockup $inst]} {
      lappend segments [list $flops $iterm]
      set flops {}
      set net [[$inst findITerm Q] getNet]
    } else {
      set tail $iterm
      lappend segments [list $flops $iterm]
    }
  }
  lappend chains [list $index $segments]
}

# ----------------------------------------------------------------------------
# Order and stitching
# ----------------------------------------------------------------------------

# Leaves are visited nearest first from an anchor flop, and the flops of a
# leaf likewise from where the last leaf ended. The anchor is the first flop
# of a segment. Where a lockup latch follows, it is the last flop and the
# order is reversed, so that the latch keeps the flop it was placed by.
proc leaf_order {flops anchor} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set anchor_leaf [[[$anchor findITerm CLK] getNet] getName]
  set groups {}
  dict for {leaf insts} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    set group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
    if {$leaf eq $anchor_leaf} {
      set first $group
    } else {
      lappend groups $group
    }
  }

  set point [centre $anchor]
  set order {}
  set group $first
  while {1} {
    set items {}
    foreach inst [dict get $members [lindex $group 2]] {
      lappend items [concat [centre $inst] [list $inst]]
    }
    while {[llength $items] > 0} {
      set item [take_nearest items $point]
      lappend order [lindex $item 2]
      set point [lrange $item 0 1]
    }
    if {[llength $groups] == 0} {
      break
    }
    set group [take_nearest groups $point]
  }
  return $order
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

set crossings_before 0
set crossings_after  0
foreach chain $chains {
  lassign $chain index segments
  set length 0
  foreach segment $segments {
    lassign $segment flops tail
    if {[llength $flops] == 0} {
      error "scan_reorder: chain $index has an empty segment before [[$tail getInst] getName]"
    }
    incr crossings_before [leaf_changes $flops]

    if {[is_lockup [$tail getInst]]} {
      set order [lreverse [leaf_order $flops [lindex $flops end]]]
    } else {
      set order [leaf_order $flops [lindex $flops 0]]
    }
    incr crossings_after [leaf_changes $order]

    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        drop_unloaded $old
      }
      set previous [[$inst findITerm QN] getNet]
    }

    # The scan output's port buffer is marked to stay, and is released for
    # the move alone
    set old [$tail getNet]
    if {$old ne $previous} {
      set end_cell [$tail getInst]
      set kept [$end_cell isDoNotTouch]
      $end_cell setDoNotTouch 0
      $tail disconnect
      $tail connect $previous
      $end_cell setDoNotTouch $kept
      drop_unloaded $old
    }
    incr length [llength $order]
  }
  puts "scan_reorder: chain $index, $length flops in [llength $segments] segments"
}
puts "scan_reorder: neighbours on different leaves, $crossings_before before and $crossings_after after"
