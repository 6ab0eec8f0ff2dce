# Tile detailed route

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/5_1_grt.odb
set reports $::env(TILE_BUILD)/reports

set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(TILE_BUILD)/5_2_route.odb
