# ============================================================================
# finish.tcl   Final database, netlist, parasitics and GDS
# ============================================================================

read_db $::env(BUILD_DIR)/5_route.odb
set timing_corners {ss}
source [file join [file dirname [info script]] corners.tcl]

global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $build_dir/6_final_drc.rpt
check_antennas -report_file $build_dir/6_final_antenna.rpt

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Taps and fill carry no logic and stay out of the netlist.
set physical_cells {}
foreach vt $vt_flavours {
  foreach size {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${size}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Scan enable slew
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_scan_enable.tcl]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

exec klayout -zz \
  -rd kit_dir=$kit_dir \
  -rd def_file=$build_dir/6_final.def \
  -rd gds_file=$build_dir/6_final.gds \
  -r [file join [file dirname [info script]] merge_gds.py] >@ stdout 2>@ stderr
