# ============================================================================
# synth.tcl   gatesyn script for the clearance checker
# ============================================================================
# gatesyn tools/synth.tcl KIT_DIR OUT_DIR SDC THREADS RTL_FILE...

lassign $argv kit_dir out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
set top ccu

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF). Only LVT is mapped, because the
# flops and clock buffers are LVT and SLVT is kept for repair in the layout.
set lib_dir $kit_dir/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# The RVT buffers only model the port driver (BUFx4_ASAP7_75t_R) of the SDC.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Weak cells and RVT are barred as in the kit. Scan flops come in after the
# floorplan. Clock gates are not inferred, so only the wrapper's ICG cells stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF*}

# Every flop must have a scan twin (SDFH, SDFL, QN only), so flops with a Q
# output are barred. No register has an asynchronous set or clear.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, their polarity and their count, so that they
# pair one to one with the RTL in the sign-off check of the netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n reg_rst_n}

# Units and wrappers stay as modules for the count by unit. The netlist is
# written flat, with each cell named by the path of its unit.
set_keep_hierarchy ccu_*

set_thread_count $threads

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_rtl -top $top $rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# An always-enabled clock gate would otherwise be removed.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                             > $out_dir/results.rpt
report_cell_usage                          > $out_dir/cells_by_unit.rpt
report_design_area                         > $out_dir/area.rpt
report_checks                              > $out_dir/worst_path.rpt
report_checks -from [all_registers] -to [all_registers] > $out_dir/worst_internal.rpt
report_checks -path_count 50 -format end   > $out_dir/worst_endpoints.rpt
report_check_types -violators              > $out_dir/design_rules.rpt
report_self_check                          > $out_dir/self_check.rpt

# Cells, registers and area by unit, from the top's instance paths
set total_cells     0
set total_registers 0
set total_area      0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit)     0
    set unit_registers($unit) 0
    set unit_area($unit)      0.0
  }
  set is_register [string match DFF* [get_property $cell ref_name]]
  set area        [get_property $cell area]
  incr unit_cells($unit)
  incr unit_registers($unit) $is_register
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  incr total_cells
  incr total_registers $is_register
  set total_area [expr {$total_area + $area}]
}

set report [open $out_dir/units.rpt w]
puts $report [format "%-22s %8s %10s %12s" unit cells registers area_um2]
foreach unit [lsort [array names unit_cells]] {
  puts $report [format "%-22s %8d %10d %12.1f" $unit $unit_cells($unit) $unit_registers($unit) $unit_area($unit)]
}
puts $report [format "%-22s %8d %10d %12.1f" total $total_cells $total_registers $total_area]
close $report

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$top.v
