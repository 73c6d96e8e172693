# Mirid-DPA top (mirid_dpa): the specification's limits for the top level.

kind = "block"
kit = "asap7"

# Planned 14,000 cells of the top's own logic (tiles and SRAMs are macros); the ceiling is twice that.
cells = 28000

# 3% per rail in all, shared as 2% at the top and 1% inside each tile.
[limits]
ir_drop_pct = 2.0

# Signals up to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for the drop: 5 mW per 256x128, 3 mW per smaller one.
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 3.0

# clk_core: 1.06 GHz at SS 0.63 V 100 C in functional mode; scan shift at 100 MHz.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Stream budgets in functional mode, from the mean clock arrival at the registers.
# Activations in 425 ps, weights in 380 ps, results out 470 ps; each interface's tready
# takes the output figure, and the result port's tready the tightest input figure.
[[timing.port]]
name = ["s_axis_act_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axis_wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["m_axis_res_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

# Throughput: 256 product cycles and at most 150 reconstruction cycles per result set at K = 256.
[[goal]]
figure = "bench_result_set_cycles"
max = 406

# Outline from RTL freeze: eight 76.41 um tiles at 58% utilization, a center channel within 12 um,
# the SRAM strip and the clock entry, 169.29 x 416.34 um.
[[goal]]
figure = "die_area_um2"
max = 70500
