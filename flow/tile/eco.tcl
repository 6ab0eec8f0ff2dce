# Tile timing ECO

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/5_2_route.odb
set stage_out $::env(TILE_BUILD)/5_3_eco.odb
set top_layer $::env(TILE_TOP_LAYER)
set sdc $::env(TILE_SDC)
set spef $::env(TILE_BUILD)/5_2_route.spef
source flow/common/route_access.tcl
source flow/common/eco.tcl
