include = "signoff/dpd_tile.limits.toml"
design = "eco/polarity/dpd_tile.json"

[files]
synth = "build/polarity/dpd_tile/synth.v"
odb = "build/recovery/dpd_tile/final.odb"
gds = "build/recovery/dpd_tile/final.gds"

# release 1.2: power recovery on the release 1.1 database
[frozen]
start = "build/polarity/dpd_tile/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "logic cells take cheaper twins of the same function and no greater width in place; the clock tree, the port paths and every place stay as in release 1.1"

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains stitched by location after synthesis"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# partition budgets, derived in the plan; the functional ports keep them in shift
[[timing.port]]
name = "west_*"
input_ns = [-0.060, 0.350]
output_ns = [0.0, 0.653]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "east_*"
input_ns = [-0.060, 0.350]
output_ns = [0.0, 0.653]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dac_*"
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# release 1.2 targets: the power goal, and a swap in place that adds,
# removes and moves no cell
[[goal]]
figure = "power_mw"
max = 12.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0
