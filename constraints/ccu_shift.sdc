# ============================================================================
# ccu_shift.sdc   Scan shift mode constraints of the clearance checker
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000

# Both clock ports carry the 100 MHz shift clock from the tester, in phase,
# and the two clocks are timed together.
create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports core_clk]
create_clock -name reg_clk  -period $shift_period -waveform [list 0 [expr {$shift_period / 2.0}]] [get_ports reg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high, so only the chains are timed in this mode.
set_case_analysis 1 [get_ports scan_en]

# Both resets are held released by the tester during shift.
set_case_analysis 1 [get_ports core_rst_n]
# The register reset is held released too.
set_case_analysis 1 [get_ports reg_rst_n]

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
# Scan ports (south, both clocks)
# ----------------------------------------------------------------------------

# Chain 7 starts on reg_clk and ends on core_clk, and both clocks come from
# the one shift clock, so every scan port is timed against both.
set scan_budget 2000
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]

set_input_delay  {*}$core_outside -max $scan_budget $scan_in
set_input_delay  {*}$core_outside -min 0            $scan_in
set_input_delay  {*}$reg_outside  -max $scan_budget $scan_in -add_delay
set_input_delay  {*}$reg_outside  -min 0            $scan_in -add_delay
set_output_delay {*}$core_outside -max $scan_budget $scan_out
set_output_delay {*}$core_outside -min 0            $scan_out
set_output_delay {*}$reg_outside  -max $scan_budget $scan_out -add_delay
set_output_delay {*}$reg_outside  -min 0            $scan_out -add_delay

# ----------------------------------------------------------------------------
# Functional ports (shift clock)
# ----------------------------------------------------------------------------

# The functional ports keep a budget of a fifth of the shift period, so that
# every port stays constrained while the tester drives them.
set port_budget 2000

set core_in  [get_ports {s_disp_tdata* s_disp_tuser s_disp_tlast s_disp_tvalid
                         s_prim_tdata* s_prim_tuser* s_prim_tlast s_prim_tvalid m_verdict_tready}]
set core_out [get_ports {s_disp_tready s_prim_tready m_verdict_tdata* m_verdict_tvalid}]

set_input_delay  {*}$core_outside -max $port_budget $core_in
set_input_delay  {*}$core_outside -min 0            $core_in
set_output_delay {*}$core_outside -max $port_budget $core_out
set_output_delay {*}$core_outside -min 0            $core_out

set axil_in  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                         s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                         s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

set_input_delay  {*}$reg_outside -max $port_budget $axil_in
set_input_delay  {*}$reg_outside -min 0            $axil_in
set_output_delay {*}$reg_outside -max $port_budget $axil_out
set_output_delay {*}$reg_outside -min 0            $axil_out
