include = "signoff/dpd_tile.limits.toml"
design = "eco/adapt/dpd_tile.json"

[files]
synth = "build/lowpower/dpd_tile/synth.v"
odb = "build/lowpower/dpd_tile/final.odb"
gds = "build/lowpower/dpd_tile/final.gds"

# Release 1.4's tile is release 1.3's: the release 1.4 patch changes no
# file of the tile, so the release 1.3 tile flow builds it from the same
# sources, and its pins, pin order and outline are those of that flow.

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

# release 1.3 targets, kept: the tile's power, and no more cell area than release 1.2's
[[goal]]
figure = "power_mw"
max = 11.5

[[goal]]
figure = "cell_area_um2"
max = 3645.8
