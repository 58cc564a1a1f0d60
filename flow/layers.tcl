# ============================================================================
# layers.tcl   Record of the routing layers held in a database
# ============================================================================

read_db $::env(LAYERS_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# set_routing_layers stores both ranges in the block. A range that is not
# stored stops the stage, so that no record stands for a guess.
set ranges {}
foreach {range bottom top} {
  signal getMinRoutingLayer  getMaxRoutingLayer
  clock  getMinLayerForClock getMaxLayerForClock
} {
  set names {}
  foreach method [list $bottom $top] {
    set level [$block $method]
    set layer NULL
    if {$level > 0} {
      set layer [$tech findRoutingLayer $level]
    }
    if {$layer eq "NULL"} {
      error "layers: [file tail $::env(LAYERS_DB)] holds no $range layers ($method gives $level)"
    }
    lappend names [$layer getName]
  }
  lappend ranges $range [join $names -]
}

# Written under another name first, so that a stopped run leaves no record
set record $::env(LAYERS_RECORD)
set channel [open $record.part w]
puts $channel [format "%-8s %s" database [file tail $::env(LAYERS_DB)]]
foreach {range names} $ranges {
  puts $channel [format "%-8s %s" $range $names]
}
close $channel
file rename -force $record.part $record
puts "layers: [join $ranges " "] in [file tail $::env(LAYERS_DB)]"
