# ============================================================================
# eco2_stage.tcl   ECO 2 spare cell reconnection and routing
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set changes_file $::env(ECO_CHANGES)
set top_layer    $::env(ECO_TOP_LAYER)

read_db $build_dir/4_start.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

set gates {}
set handle [open $changes_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 4} {
    error "eco2: unreadable change line: $line"
  }
  set gate [lindex $words 0]
  set inputs {}
  foreach word [lrange $words 2 end-1] {
    if {![regexp {^(\w+)=(.+)$} $word -> pin source]} {
      error "eco2: unreadable input $word of $gate"
    }
    lappend inputs $pin [string trimleft $source \\]
  }
  dict set gates $gate kind   [lindex $words 1]
  dict set gates $gate inputs $inputs
  dict set gates $gate target [lindex $words end]
}
close $handle
puts "eco2: [dict size $gates] gates in $changes_file"

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name in the routed netlist"
  }
  return $net
}

# A constant output is a port buffer whose input a tie cell drives. The new
# gate takes the buffer's input, so the port keeps its buffer.
proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco2: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set input [$buffer findITerm A]
    if {![string match BUF* [[$buffer getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    foreach source [[$input getNet] getITerms] {
      if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        return $buffer
      }
    }
  }
  error "eco2: port $port is not driven by a buffer of a tie cell"
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [[$iterm getInst] getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [center [$bterm getBBox]]
  }
  error "eco2: net [$net getName] has no driver"
}

# ----------------------------------------------------------------------------
# Free spare cells
# ----------------------------------------------------------------------------

# A spare is free while every input sits on its cluster's tie net and its
# output is open. The flops' outputs are on their scan chains, so a flop is
# free while its data input is tied. Only flops on a reg_clk leaf serve the
# register file's error bits.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([a-z]+[0-9]*)(_[0-9]+)?$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind eq "tie"} {
    continue
  }
  set tie_net [$block findNet spare_${cluster}_low]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net  [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$kind eq "flop"} {
      if {$name eq "D" && $net ne $tie_net} {
        set free 0
      }
      if {$name eq "CLK" && ![string match *reg_clk* [$net getName]]} {
        set kind core_flop
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set free 0
      }
    } elseif {$net ne $tie_net} {
      set free 0
    }
  }
  if {$free} {
    lappend spares [list $inst $kind $cluster [center [$inst getBBox]]]
  }
}
puts "eco2: [llength $spares] free spare cells"

# ----------------------------------------------------------------------------
# Target point of each gate
# ----------------------------------------------------------------------------

# Each gate aims at the mean of the pins that it joins: the drivers of its
# source nets, the pin or port that it drives, and the other new gates that
# it feeds or reads, over a few rounds so that a chain settles between its
# ends.
set fixed_points {}
set links {}
dict for {gate record} $gates {
  set points {}
  foreach {pin source} [dict get $record inputs] {
    if {[string index $source 0] eq "@"} {
      lappend links [list $gate [string range $source 1 end]]
    } else {
      lappend points [driver_point [find_net $source]]
    }
  }
  set target [dict get $record target]
  if {[regexp {^port:(.+)$} $target -> port]} {
    lappend points [center [[port_buffer $port] getBBox]]
  } elseif {[regexp {^pin:(.+)/(\w+)$} $target -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco2: no instance $inst_name"
    }
    lappend points [center [$inst getBBox]]
  } elseif {$target ne "-"} {
    error "eco2: unreadable target $target of $gate"
  }
  dict set fixed_points $gate $points
}

set position {}
dict for {gate points} $fixed_points {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  dict set position $gate [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}
for {set round 0} {$round < 20} {incr round} {
  set next {}
  dict for {gate points} $fixed_points {
    foreach link $links {
      lassign $link first second
      if {$first eq $gate && [dict get $position $second] ne {}} {
        lappend points [dict get $position $second]
      } elseif {$second eq $gate && [dict get $position $first] ne {}} {
        lappend points [dict get $position $first]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    dict set next $gate [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
  }
  set position $next
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------

# The closest pair of a gate and a free spare of its kind is taken first,
# and so on until every gate has its spare, so that no gate early in the
# list takes the spare that a later one needs more.
set order {}
set chosen {}
set pairs {}
dict for {gate record} $gates {
  lassign [dict get $position $gate] x y
  foreach spare $spares {
    lassign $spare inst spare_kind cluster point
    if {$spare_kind eq [dict get $record kind]} {
      lappend pairs [list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) / $dbu}] $gate $inst $cluster]
    }
  }
}
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance gate inst cluster
  if {[dict exists $chosen $gate] || [dict exists $taken $inst]} {
    continue
  }
  dict set chosen $gate [list $inst $cluster $distance]
  dict set taken $inst 1
}
dict for {gate record} $gates {
  if {![dict exists $chosen $gate]} {
    error "eco2: no free spare [dict get $record kind] for $gate"
  }
  lappend order $gate
  lassign [dict get $chosen $gate] inst cluster distance
  puts [format "eco2: %-20s %-6s %-28s %5.1f um from its target" $gate [dict get $record kind] [$inst getName] $distance]
}

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

# The global router follows the edits from here and routes the nets that
# they touch at the end of the session.
set_routing_layers -signal M2-$top_layer -clock $clock_layers
global_route -start_incremental

set touched {}
set lost {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# Spare gates are kept from optimization, which also bars a new connection,
# so the mark is lifted for the edit and put back.
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL" && [lsearch -exact $::lost [$iterm getNet]] < 0} {
    lappend ::lost [$iterm getNet]
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco2: [$inst getName] has no output"
}

# Output nets first, so that every @GATE names a net
set output_net {}
dict for {gate record} $gates {
  set inst [lindex [dict get $chosen $gate] 0]
  set output [output_iterm $inst]
  if {[dict get $record kind] eq "flop"} {
    dict set output_net $gate [$output getNet]
    continue
  }
  set net [odb::dbNet_create $block eco2_$gate]
  $net setSigType SIGNAL
  move_iterm $output $net
  dict set output_net $gate $net
}

dict for {gate record} $gates {
  set inst [lindex [dict get $chosen $gate] 0]
  foreach {pin source} [dict get $record inputs] {
    if {[string index $source 0] eq "@"} {
      set net [dict get $output_net [string range $source 1 end]]
    } else {
      set net [find_net $source]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2: [$inst getName] has no pin $pin"
    }
    move_iterm $iterm $net
  }
  set target [dict get $record target]
  if {[regexp {^pin:(.+)/(\w+)$} $target -> inst_name pin]} {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    move_iterm $iterm [dict get $output_net $gate]
  } elseif {[regexp {^port:(.+)$} $target -> port]} {
    set buffer [port_buffer $port]
    puts "eco2: the tie cell no longer drives $port through [$buffer getName]"
    move_iterm [$buffer findITerm A] [dict get $output_net $gate]
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# A net that lost a pin loses its wires, since they still reach that pin.
# A net that only gained a pin keeps its wires and the router adds the
# branch, because routing it anew on low layers would remove its upper
# wires and change those masks too. The new nets and those that lost a pin
# keep to the lowest layers that reach the spares. The detailed router keeps
# release 1.4's top layer, because a lower one would route every net above
# it anew.
set rerouted $lost

# Highest routing level of a net's wires, 0 for a net without wires
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  return $top
}

# A net that keeps its wires is held to the low layers only where its wires
# already lie there, since wires above the range would be routed anew.
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
set top_level [$top_level getRoutingLevel]
set held {}
foreach net $touched {
  if {[lsearch -exact $rerouted $net] >= 0 || [wire_top_level $net] <= $top_level} {
    lappend held [$net getName]
  }
}
puts "eco2: [llength $touched] nets touched, [llength $lost] lost a pin, wires of [llength $rerouted] removed"
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers

# The detailed router is held to the same layers for the touched nets by a
# setting of its own.
source $::env(ECO_LAYERS_HOOK)
hold_net_layers [get_nets $held] M2 $top_layer

detailed_route \
  -output_drc           $build_dir/5_route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -verbose              1

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set record [open $build_dir/eco_spares.tsv w]
puts $record "instance\tkind\tcluster\ttarget\tdistance_um"
foreach gate $order {
  lassign [dict get $chosen $gate] inst cluster distance
  set target [dict get $gates $gate target]
  if {$target eq "-"} {
    set target $gate
  }
  puts $record [format "%s\t%s\t%s\t%s\t%.1f" [$inst getName] [dict get $gates $gate kind] $cluster $target $distance]
}
close $record

# Length and layers of each touched net come from the routed DEF. Each
# line says whether the net is new, lost its wires or kept them.
set record [open $build_dir/eco_nets.txt w]
foreach net $touched {
  if {[string match eco2_* [$net getName]]} {
    set wires new
  } elseif {[lsearch -exact $rerouted $net] >= 0} {
    set wires removed
  } elseif {[lsearch -exact $held [$net getName]] >= 0} {
    set wires kept
  } else {
    set wires kept_high
  }
  puts $record "[$net getName]\t$wires"
}
close $record
puts "eco2: [llength $touched] nets touched"
