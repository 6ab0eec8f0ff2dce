include = ["signoff/abancay_dpd.limits.toml", "signoff/abancay_dpd.power.toml"]
design = "eco/adapt/design.json"

[files]
synth = "build/adapt/abancay_dpd/synth.v"
odb = "build/adapt/abancay_dpd/final.odb"
gds = "build/adapt/abancay_dpd/final.gds"

# Release 1.4: the top's own flow, from the synthesis of the patched sources
# to GDS, with the release 1.3 tile

[[mode]]
name = "func"
sdc = ["constraints/abancay_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abancay_dpd_shift.sdc"]

[[macro]]
name = "dpd_tile"
lef = "build/lowpower/dpd_tile/views/dpd_tile.lef"
gds = "build/lowpower/dpd_tile/final.gds"
lib = { slow = "build/lowpower/dpd_tile/views/dpd_tile_ss.lib", typical = "build/lowpower/dpd_tile/views/dpd_tile_tt.lib", fast = "build/lowpower/dpd_tile/views/dpd_tile_ff.lib" }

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

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level_reg", "u_regfile.ack_level_reg"]
reason = "the register port's request level into clk and the core's acknowledge level into reg_clk, each through a two-flop dpd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write_reg", "u_regport.request_addr[*]_reg", "u_regport.request_wdata[*]_reg"]
to = ["u_regfile.command_write_reg", "u_regfile.command_addr[*]_reg", "u_regfile.command_wdata[*]_reg"]
reason = "held on reg_clk from before the request level rises until the acknowledge is seen; clk loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data[*]_reg"]
to = ["u_regport.answer[*]_reg"]
reason = "held on clk from before the acknowledge level rises until the request falls; reg_clk loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_core_sync.stage1_reg", "u_reset_sync.u_reg_core_sync.stage1_reg"]
modes = ["func"]
reason = "the core reset pin, synchronized into clk and, for the register port, into reg_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_sync.u_reg_sync.stage1_reg"]
modes = ["func"]
reason = "the register-port reset pin, synchronized into reg_clk"

[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable field of the register map lies in reg_wdata[13:0] (LOOP_DELAY is the highest), so bits 14 to 31 reach no register"

# release 1.3's power target, kept
[[goal]]
figure = "power_mw"
max = 120.0
