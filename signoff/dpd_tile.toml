include = "signoff/dpd_tile.limits.toml"
design = "designs/dpd_tile.json"

[files]
synth = "build/dpd_tile/synth.v"
odb = "build/dpd_tile/final.odb"
gds = "build/dpd_tile/final.gds"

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
