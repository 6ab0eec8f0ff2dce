# Tile global placement

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/2_pdn.odb
read_sdc $::env(TILE_SDC)
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER)

global_placement -timing_driven -routability_driven -density $::env(TILE_DENSITY)

# connect the placer's timing buffers to the supplies
global_connect

write_db $::env(TILE_BUILD)/3_0_gpl.odb
