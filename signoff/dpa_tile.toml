include = "signoff/dpa_tile.limits.toml"
design = "designs/dpa_tile_$grade.json"

# One layout, signed off at each speed grade of clk_core: 1120 (893 ps) by default, and 1060
# (943 ps) with -D grade=1060. Each grade keeps its own record.
name = "dpa_tile_$grade"

# SRAM models for the top-level bench that tests the tile in place
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[vars]
grade = "1120"

# Implementation: the layout is the hold ECO's, the flow variant eco on top of the routed base
[files]
synth = "build/dpa_tile/results/asap7/dpa_tile/base/1_2_yosys.v"
odb = "build/dpa_tile/results/asap7/dpa_tile/eco/6_final.odb"
gds = "build/dpa_tile/results/asap7/dpa_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpa_tile/func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/dpa_tile/shift.sdc"]

# The flow swaps in scan flops, moves every clock gate's SE onto scan_en and stitches the chains
# on the database after synthesis, so the synthesized netlist has none of it.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and chains are added on the database after synthesis"

# Port budgets: the outside share of a cycle from a tile register to a neighbour's or the top's
[[timing.port]]
name = ["wgt_in_*"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["wgt_out_*"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["act_in_data*"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["res_*"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
