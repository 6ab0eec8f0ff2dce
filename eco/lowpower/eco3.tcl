# Tile timing ECO, third round
#
# The second round splits clock leaves before its repairs, which then time
# the moved registers on parasitics from before the split. This round repairs
# on the second round's extraction: in E34 the split left setup at -2.8 ps.
source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/5_4_eco.odb
set stage_out $::env(TILE_BUILD)/5_5_eco.odb
set top_layer $::env(TILE_TOP_LAYER)
set sdc $::env(TILE_SDC)
set spef $::env(TILE_BUILD)/5_4_eco.spef
source flow/common/route_access.tcl
source flow/common/eco.tcl
