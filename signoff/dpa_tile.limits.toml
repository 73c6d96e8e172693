# Mirid-DPA tile (dpa_tile): the specification's limits for the hardened partition.
# Port budgets at this level are the partition's own and live in signoff/dpa_tile.toml.

kind = "block"
kit = "asap7"

# Planned 24,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half.
cells = 48000

# 3% per rail in all, shared as 1% inside the tile and 2% at the top, since the drops add.
[limits]
ir_drop_pct = 1.0

# Tiles route M1 to M6; the top owns M7, and M8 and M9 carry power.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline from RTL freeze: the core at 58% utilization of the first synthesis, 76.41 um square.
[[goal]]
figure = "die_area_um2"
max = 5840
