# Tile power recovery: routing and timing of the swapped tile

source flow/common/platform.tcl
read_stage $::env(ECO_OUT)/swapped.odb
set out $::env(ECO_OUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
source eco/recovery/swap.tcl
source eco/recovery/route.tcl
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)

# swapped cells and their start masters, from the swap stage
read_swaps $out/reports/swaps.tsv

# Route the tile again on its placement, and write it before extraction,
# which drops the router's patches.
route_all $out/reports
write_db $out/routed.odb

# time on the new wires and choose the cells to restore
extract_stage $out/routed.spef
timing_line routed
set before [cell_masters]
free_all
give_back $setup_margin $hold_margin
timing_line "restored, on the routed wires"
write_swaps $out/reports/swaps.tsv

# list the restored cells for the next session, which reads the routed
# database with its patches
set restores [open $out/reports/restores.tsv w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    puts $restores "[$inst getName]\t$master"
  }
}
close $restores
