# ============================================================================
# ccu_compact.toml   Sign-off configuration of release 1.4
# ============================================================================
# The compact derivative's locked limits are release 1.0's with its own die
# area. The design is release 1.2's patched copy and netlist, laid out on
# the compact outline with spare cells in build/compact/ccu.

include = "signoff/ccu_compact.limits.toml"
design  = "build/gated/src/design.json"
patience = 3

# reg_clk is divided from core_clk's source outside the block, and its rising
# edges coincide with every second core_clk edge
related_clocks = [["core_clk", "reg_clk"]]

[files]
synth = "build/gated/synth/ccu.v"
def   = "build/compact/ccu/6_final.def"
gds   = "build/compact/ccu/6_final.gds"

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
model = ["build/gated/src/tb/ccu_sram_probe_pkg.sv", "build/gated/src/tb/fakeram_256x64.sv"]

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

# make compact-release-views copies the built views into views/1_4/
[[rebuilt]]
committed = "views/1_4/ccu.lef"
built     = "build/compact/handoff/ccu.lef"

[[rebuilt]]
committed = "views/1_4/ccu_ss.lib"
built     = "build/compact/handoff/ccu_ss.lib"

[[rebuilt]]
committed = "views/1_4/ccu_ff.lib"
built     = "build/compact/handoff/ccu_ff.lib"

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
# Ports held to release 1.2
# ----------------------------------------------------------------------------

# The outline and pin shapes are new, but every port keeps its name, its
# edge and its order along the edge, as in release 1.2's routed layout.
[frozen]
start = "build/gated/ccu/6_final.def"
keep  = ["ports", "pin_order"]

# ----------------------------------------------------------------------------
# Targets of release 1.4
# ----------------------------------------------------------------------------

# Release 1.2's power goal on the workload run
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
# Faults for the gating check
# ----------------------------------------------------------------------------

# The bench cannot see a gate that opens too often, so each fault is planted
# in the patched copy of the RTL and only the gating check can refuse it.
# -o keeps make from writing the copy again over the fault.

[[fault]]
name    = "gate_tied_open"
build   = "sh -c 'patch -p1 -d build/gated/src < tests/gating/gate_tied_open.patch'"
command = "make -o gated-src check-gating"
says    = "GATING FAIL: c1_l1b0"
needs   = ["build/gated/src/design.json"]

[[fault]]
name    = "gate_other_copy"
build   = "sh -c 'patch -p1 -d build/gated/src < tests/gating/gate_other_copy.patch'"
command = "make -o gated-src check-gating"
says    = "GATING FAIL: c0_l23"
needs   = ["build/gated/src/design.json"]
