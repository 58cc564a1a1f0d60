# ============================================================================
# ccu_eco2.toml   Sign-off configuration of ECO 2 (release 1.5)
# ============================================================================
# The compact derivative's locked limits. The design is release 1.2's
# patched copy with the ECO 2 patch on top, and the layout is release 1.4's
# routed database with spare cells reconnected in the metal layers.

include = "signoff/ccu_compact.limits.toml"
design  = "build/eco2/src/design.json"
patience = 3

# reg_clk is divided from core_clk's source outside the block, and its rising
# edges coincide with every second core_clk edge
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/eco2/synth/ccu.v"
def   = "build/eco2/ccu/6_final.def"
gds   = "build/eco2/ccu/6_final.gds"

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
model = ["build/eco2/src/tb/ccu_sram_probe_pkg.sv", "build/eco2/src/tb/fakeram_256x64.sv"]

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
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bit 0 of each response is always 0, since the register file answers only OKAY or SLVERR, as the interface specification's register section states"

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

# The abstract is release 1.4's. The Liberty views are committed anew in
# views/1_5/ where their figures differ from release 1.4's.
[[rebuilt]]
committed = "views/1_4/ccu.lef"
built     = "build/eco2/handoff/ccu.lef"

[[rebuilt]]
committed = "views/1_5/ccu_ss.lib"
built     = "build/eco2/handoff/ccu_ss.lib"

[[rebuilt]]
committed = "views/1_5/ccu_ff.lib"
built     = "build/eco2/handoff/ccu_ff.lib"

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
# Metal-only change on release 1.4
# ----------------------------------------------------------------------------

# Every cell, fill included, stays where release 1.4 placed it, and the
# ports, pins, outline and clock trees are release 1.4's.
[frozen]
start = "build/compact/ccu/6_final.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ----------------------------------------------------------------------------
# Targets of release 1.5
# ----------------------------------------------------------------------------

# Release 1.4's power goal on the workload run
[[goal]]
figure = "power_mw"
max    = 85

# Setup at SS and hold at FF in both modes
[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

# ----------------------------------------------------------------------------
# Fault for the four-state check
# ----------------------------------------------------------------------------

# The error flops have no reset, so bit 1 of a response is gated by its valid.
# Without that gate the four-state check must refuse the copy. -o keeps make
# from writing the copy again over the fault.
[[fault]]
name    = "response_ungated"
build   = "sh -c 'patch -p1 -d build/eco2/src < tests/responses/response_ungated.patch'"
command = "make -o eco2-src eco2-check-four-state"
says    = "FOUR-STATE FAIL"
needs   = ["build/eco2/src/design.json"]
