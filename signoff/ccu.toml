# ============================================================================
# ccu.toml   Sign-off configuration of the clearance checker
# ============================================================================

include = "signoff/ccu.limits.toml"
design  = "design.json"
patience = 3

# reg_clk is divided from core_clk's source outside the block, and its rising
# edges coincide with every second core_clk edge
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/synth/ccu.v"
def   = "build/ccu/6_final.def"
gds   = "build/ccu/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ccu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ccu_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/ccu_sram_probe_pkg.sv", "tb/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains and their lockup latch are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where scan chain 7 passes from its reg_clk flops to its core_clk flops, open while reg_clk is low; it drives only a scan input"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access is answered OKAY, as the interface specification's register section states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset of an address is ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the widest writable register holds 16 bits, so write data bits 31:16 and their strobes are never stored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside reset pins, both edges taken through a two-flop synchronizer of their own clock"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make release-views copies the built views into views/
[[rebuilt]]
committed = "views/ccu.lef"
built     = "build/handoff/ccu.lef"

[[rebuilt]]
committed = "views/ccu_ss.lib"
built     = "build/handoff/ccu_ss.lib"

[[rebuilt]]
committed = "views/ccu_ff.lib"
built     = "build/handoff/ccu_ff.lib"

# ----------------------------------------------------------------------------
# Port budgets set by the project
# ----------------------------------------------------------------------------

# The tester leaves the scan ports idle in the functional mode, where they
# keep the fabric port's budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# In shift every port has a fifth of the 10 ns shift period outside.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "s_disp_*", "s_prim_*", "m_verdict_*", "s_axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Faults for the project's own checks
# ----------------------------------------------------------------------------

# Each command runs the check's make target with -o on the stage that holds
# the planted file. A stale stamp would otherwise build that stage again and
# overwrite the fault.

[[fault]]
name    = "withdrawn_macro"
build   = "tests/faults/withdrawn_macro.sh build/synth/ccu.v"
command = "make -o synth check-withdrawn"
says    = "FAIL build/synth/ccu.v: 1 lines name fakeram_256x128"
needs   = ["build/synth/ccu.v"]

[[fault]]
name    = "slvt_share"
build   = "tests/faults/slvt_swap.py build/ccu/6_final.v --units u_descent,u_proj"
command = "make -o finish check-vt"
says    = "vt_share: FAIL SLVT"
needs   = ["build/ccu/6_final.v"]

[[fault]]
name    = "clock_detour"
build   = "tests/faults/clock_detour.py build/ccu/6_final.spef --clock core_clk --factor 2"
command = "make -o finish check-clock"
says    = "limit 350 ps: FAIL"
needs   = ["build/ccu/6_final.def", "build/ccu/6_final.spef"]

[[fault]]
name    = "flipped_macro"
build   = "tests/cases/layout_faults.py flipped_macro build/ccu/3_place.def build/ccu/3_place.def"
command = "make -o place check-layout"
says    = "FAIL  macros"
needs   = ["build/ccu/3_place.def", "build/ccu/1_floorplan.def", "build/ccu/3_place_layers.txt"]

[[fault]]
name    = "scan_link_cut"
build   = "tests/faults/scan_cut.py link build/ccu/6_final.v"
command = "make -o place check-scan SCAN_NETLIST=build/ccu/6_final.v"
says    = "SCAN SHIFT FAIL: the chains do not trace"
needs   = ["build/ccu/6_final.v"]

# The chain still traces, so only the shift simulation can see this one.
[[fault]]
name    = "scan_enable_cut"
build   = "tests/faults/scan_cut.py enable build/ccu/6_final.v"
command = "make -o place check-scan SCAN_NETLIST=build/ccu/6_final.v"
says    = "SCAN SHIFT FAIL: 1 of 8 chains wrong"
needs   = ["build/ccu/6_final.v"]

[[fault]]
name    = "verdict_valid_reset"
patch   = "tests/faults/verdict_valid_reset.patch"
command = "make check-four-state"
says    = "unknown control outputs in"
