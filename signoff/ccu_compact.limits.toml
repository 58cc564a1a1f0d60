# ccu_compact: the specification's limits for the compact derivative of the clearance checker unit
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2                     # static drop on each rail

[routing]
top_layer = "M7"                    # signals
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.0       # every pyramid macro counted active

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.937                   # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.874                   # 533 MHz, divided outside and synchronous
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, outside delay in and out
[[timing.port]]
name = ["s_disp_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["s_prim_*", "m_verdict_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and descent step, from the bench's FIGURE lines
[[goal]]
figure = "bench_clear_primitive_cycles"
max = 8.0

[[goal]]
figure = "bench_descent_step_cycles"
max = 4

# Outline of the compact derivative: 85% of the released die, at 1.6:1
# (41,155 um2 in releases 1.0 to 1.3)
[[goal]]
figure = "die_area_um2"
max = 34980
