# ============================================================================
# ccu_1200_func.sdc   Functional mode constraints of the 1.2 GHz grade
# ============================================================================
# Release 1.3, the speed grade ccu_1200: core_clk at 1.2 GHz (833 ps) and
# reg_clk at 600 MHz (1,666 ps). Every other figure is release 1.0's
# (constraints/ccu_func.sdc, which stays as released): uncertainty, derates,
# port environment and the outside budgets in picoseconds. The derivation is
# in the specification's clocking section.
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 833
set reg_period  1666

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]

# reg_clk is divided by two from the core clock's source outside the block and
# enters on a port of its own, so it is a primary clock whose rising edges
# coincide with every second core edge. The two clocks are timed together.
create_clock -name reg_clk -period $reg_period -waveform [list 0 [expr {$reg_period / 2.0}]] [get_ports reg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held low, so the shift paths through the scan flops are off
# in this mode and are timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The pyramid SRAM has a typical view only, so it gets 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Disparity stream (west, core_clk)
# ----------------------------------------------------------------------------

set disp_in  [get_ports {s_disp_tdata* s_disp_tuser s_disp_tlast s_disp_tvalid}]
set disp_out [get_ports s_disp_tready]

set_input_delay  {*}$core_outside -max 375 $disp_in
set_input_delay  {*}$core_outside -min 0   $disp_in
set_output_delay {*}$core_outside -max 375 $disp_out
set_output_delay {*}$core_outside -min 0   $disp_out

# ----------------------------------------------------------------------------
# Primitive and verdict streams (east, core_clk)
# ----------------------------------------------------------------------------

set prim_in  [get_ports {s_prim_tdata* s_prim_tuser* s_prim_tlast s_prim_tvalid m_verdict_tready}]
set prim_out [get_ports {s_prim_tready m_verdict_tdata* m_verdict_tvalid}]

set_input_delay  {*}$core_outside -max 470 $prim_in
set_input_delay  {*}$core_outside -min 0   $prim_in
set_output_delay {*}$core_outside -max 470 $prim_out
set_output_delay {*}$core_outside -min 0   $prim_out

# ----------------------------------------------------------------------------
# Register port (north, reg_clk)
# ----------------------------------------------------------------------------

set axil_in  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                         s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                         s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

set_input_delay  {*}$reg_outside -max 840 $axil_in
set_input_delay  {*}$reg_outside -min 0   $axil_in
set_output_delay {*}$reg_outside -max 840 $axil_out
set_output_delay {*}$reg_outside -min 0   $axil_out

# ----------------------------------------------------------------------------
# Scan ports (south)
# ----------------------------------------------------------------------------

# The tester does not use the scan ports in this mode. They keep the fabric
# port's budget, so that every port stays timed, and the case analysis above
# turns off the scan inputs of the flops.
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 470 $scan_in
set_input_delay  {*}$core_outside -min 0   $scan_in
set_output_delay {*}$core_outside -max 470 $scan_out
set_output_delay {*}$core_outside -min 0   $scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous to both clocks and reaches only the first
# stage of its own two-flop synchronizer. The input delay only anchors the
# port for the bound below.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside  0 [get_ports reg_rst_n]

# The core reset wire is bounded to one core period with the tree left out,
# since no clock edge launches the reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not checked because the second stage takes any value that the first
# stage resolves late.
set_false_path -hold -from [get_ports core_rst_n]

# The register reset wire is bounded to one register clock period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Hold is covered by the register domain's second synchronizer stage.
set_false_path -hold -from [get_ports reg_rst_n]
