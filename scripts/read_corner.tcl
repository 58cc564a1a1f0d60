# ============================================================================
# read_corner.tcl   Routed layout with the views of one corner
# ============================================================================

# Reads the kit's views at CORNER, the DEF and the SDC, then the SPEF, or
# placement estimates where SPEF is none. Any error is left to the caller.
proc read_corner {kit_dir corner def_file sdc_file spef_file} {
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit_dir/lef/fakeram_256x64.lef

  foreach vt {LVT RVT SLVT} {
    foreach file [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

  if {![file exists $def_file]} {
    error "no layout at $def_file"
  }
  read_def $def_file

  # A placed layout without its tree is timed with ideal clocks (IDEAL_CLOCKS)
  set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1")}]
  read_sdc $sdc_file
  source $kit_dir/setRC.tcl
  if {$spef_file eq "none"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
}

# The clock gate in front of a macro clock pin, traced back through
# buffers, or none
proc clock_gate_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}
