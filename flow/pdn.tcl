# ============================================================================
# pdn.tcl   Power grid and supply pins of ccu
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

read_db $build_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 to M7 straps run over the macros, whose own pins are M4 stripes. M8 and
# M9 carry the supply alone and become the block's supply pins. M5 straps
# are three times as dense as the platform's and M7 twice, to hold the static
# drop under 2 %.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with GROUND

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 1.800 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.400  -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 2.000

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules of the kit. The cut pitches below widen them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro connections
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[$mterm getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "pdn: [llength $unconnected] supply pins without a net: [lrange $unconnected 0 9]"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
