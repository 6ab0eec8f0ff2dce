include = ["signoff/abancay_dpd.limits.toml", "signoff/abancay_dpd.power.toml"]
design = "design.json"

[files]
synth = "build/abancay_dpd/synth.v"
odb = "build/abancay_dpd/final.odb"
gds = "build/abancay_dpd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abancay_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abancay_dpd_shift.sdc"]

[[macro]]
name = "dpd_tile"
lef = "build/dpd_tile/views/dpd_tile.lef"
gds = "build/dpd_tile/final.gds"
lib = { slow = "build/dpd_tile/views/dpd_tile_ss.lib", typical = "build/dpd_tile/views/dpd_tile_tt.lib", fast = "build/dpd_tile/views/dpd_tile_ff.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's three chains stitched by location after synthesis"

# scan ports carry no data in func; the SDC keeps them timed with 100 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
