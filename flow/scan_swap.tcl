# ============================================================================
# scan_swap.tcl   Scan flop swap ahead of placement
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable and the temporary scan input
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_swap: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]

# Every SI sits on one constant net until the chains are stitched after the
# first global placement, which replaces it.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set scan_tie   [odb::dbNet_create $block scan_si_tie]
set tie_cell   [odb::dbInst_create $block $tie_master scan_si_tie_cell]
[$tie_cell findITerm L] connect $scan_tie

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan flops have only QN, the complement of D as in DFFHQN, so those
# keep their polarity. A flop with Q gets an inverter ahead of D instead.
set synchronizers {*u_core_rst?sync_stage* *u_reg_rst?sync_stage*}
set swapped  0
set inverted 0
set kept     {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge output drive vt]} {
    continue
  }
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend kept $name
    continue
  }

  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    error "scan_swap: $name ($master_name) has no scan twin"
  }

  # The twin has more pins, so the flop is made anew under its own name
  set data_net   [[$inst findITerm D] getNet]
  set clock_net  [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]

  if {$output eq "Q"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_${vt}] ${name}_scan_d_inv]
    set inverted_net [odb::dbNet_create $block ${name}_scan_d_n]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverted
  }
  [$inst findITerm D] connect $data_net
  [$inst findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$inst findITerm QN] connect $output_net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $scan_tie
  incr swapped
}

if {[llength $kept] != 4} {
  error "scan_swap: [llength $kept] synchronizer flops kept, 4 expected: $kept"
}
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "scan_swap: flops left without scan: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops swapped, $inverted with an inverter on D, synchronizers kept: $kept"

global_connect

write_db  $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
