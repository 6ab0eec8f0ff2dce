# Tile power recovery: restores on the routed tile

source flow/common/platform.tcl
read_stage $::env(ECO_OUT)/routed.odb
set out $::env(ECO_OUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
source eco/recovery/route.tcl

# restore the cells that the routed timing chose, and route their nets again
global_route -start_incremental
set before [cell_masters]
set in [open $out/reports/restores.tsv]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name master
  replace_cell [get_cells $name] $master
}
close $in
reroute_resized $before $out/reports
write_db $out/eco.odb

# time the result, after the database is written
extract_stage $out/eco.spef
timing_line final
