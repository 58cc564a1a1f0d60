# ============================================================================
# scan_trace.tcl   Scan chain tracing and placement distances
# ============================================================================

# Sourced by the spare insertion stage and by scan_reorder.tcl in the tree
# stage, which both follow the chains as stitched through the repeaters
# that placement and repair leave between a scan output and the next SI.

# Repair may leave a buffer or an inverter pair between a QN and the next SI
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
  return [regexp {^DLL} [[$inst getMaster] getName]]
}

proc drives_scan_out {inst} {
  if {![is_repeater $inst]} {
    return 0
  }
  foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# SI pins and lockup latch inputs behind a net, through repeaters that keep
# the polarity, and the input of a repeater that drives a scan output
proc scan_loads {net {inverted 0} {depth 0}} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [is_lockup $inst]) || [drives_scan_out $inst]} {
      if {!$inverted} {
        lappend found $iterm
      }
    } elseif {[is_repeater $inst]} {
      set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]]
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
