# Tile timing ECO, second round

# The first round's repairs, once routed, left setup short on a few lane
# paths, so the same ECO runs again on its database and its extraction.
source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/5_3_eco.odb
set stage_out $::env(TILE_BUILD)/5_4_eco.odb
set top_layer $::env(TILE_TOP_LAYER)
set sdc $::env(TILE_SDC)
set spef $::env(TILE_BUILD)/5_3_eco.spef
source flow/common/eco.tcl
