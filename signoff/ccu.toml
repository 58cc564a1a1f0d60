# ============================================================================
# ccu.toml   Sign-off configuration of the clearance checker
# ============================================================================

include = "signoff/ccu.limits.toml"
design  = "design.json"
patience = 3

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
