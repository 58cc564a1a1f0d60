# ============================================================================
# kit.tcl   ASAP7 views and run settings for every layout stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set netlist $::env(NETLIST)
file mkdir $build_dir

# ----------------------------------------------------------------------------
# Timing views at SS
# ----------------------------------------------------------------------------

# LVT is the flavour of synthesis and SLVT is kept for repair. Any other
# flavour that the netlist uses is read as well.
set netlist_text [read [set handle [open $netlist]]]
close $handle
set vt_flavours {L SL}
if {[regexp {_ASAP7_75t_R\M} $netlist_text]} {
  lappend vt_flavours R
}
unset netlist_text

set lib_dir $kit_dir/lib/NLDM
foreach vt $vt_flavours {
  foreach file [list \
      asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $lib_dir/$file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# The constraints model the port driver with an RVT buffer
if {"R" ni $vt_flavours} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R
