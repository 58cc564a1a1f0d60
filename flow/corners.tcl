# ============================================================================
# corners.tcl   Corners and hold repair of the stages after placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A stage sets timing_corners before it sources this file. The default loads
# both corners into one session, as repair needs them together.
if {![info exists timing_corners]} {
  set timing_corners {ss ff}
}

# ----------------------------------------------------------------------------
# Flavours in the database
# ----------------------------------------------------------------------------

# LVT and RVT are always read, RVT for the port driver that the SDC names.
# SLVT is read only where the database already holds it, so that repair
# cannot reach for it on its own.
set vt_flavours {L R}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" &&
      [regexp {_ASAP7_75t_(SL)$} [$master getName] -> vt] && $vt ni $vt_flavours} {
    lappend vt_flavours $vt
  }
}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

define_corners {*}$timing_corners

set lib_dir $kit_dir/lib/NLDM
foreach corner $timing_corners {
  set process [string toupper $corner]
  foreach vt $vt_flavours {
    foreach file [list \
        asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$file
    }
  }
  # The macro has a typical view only, read at every corner. The SDC gives it
  # the wider derate that this calls for.
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
puts "corners: $timing_corners with flavours $vt_flavours"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold delay at an input port would slow every path from it, so the port
# nets are held and the delay goes behind the port buffer, on the branches
# that need it. The path from m_verdict_tready to the verdict word otherwise
# carried the delay that only word_valid needed.
proc repair_hold_behind_ports {margin} {
  set port_nets {}
  foreach port [all_inputs -no_clocks] {
    lappend port_nets {*}[get_nets -of_objects $port]
  }
  set_dont_touch $port_nets
  repair_timing -hold -hold_margin $margin
  unset_dont_touch $port_nets
}
