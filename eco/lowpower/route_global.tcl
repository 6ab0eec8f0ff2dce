# Tile global route, repair and flavour choice of release 1.3

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set reports $::env(TILE_BUILD)/reports

# route signals on M2 to M6 and the tree on M4 to M6
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TILE_TOP_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Free the HB delay cells for hold repair. The platform bars every *xp*
# size, but an HB cell gives a buffer's hold delay in about half the cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# repair on global-route parasitics, then reroute what moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(TILE_SETUP_MARGIN) -hold_margin $::env(TILE_HOLD_MARGIN) \
    -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Give every logic cell with slack its cheaper twin before detailed routing,
# then give back along paths under the margin and mend hold and limits, in
# three passes. A twin is never wider, so no cell moves, and the router then
# wires the final masters.
source eco/recovery/swap.tcl
source eco/recovery/route.tcl
set block [ord::get_db_block]

# Hold the global-route parasitics as a SPEF during the choice. Estimated
# parasitics of a net are dropped when a cell on it is replaced, and its
# wires would then count as nothing.
estimate_parasitics -global_routing -spef_file $::env(TILE_BUILD)/5_1_swap.spef
foreach corner $::corners {
    read_spef -corner $corner $::env(TILE_BUILD)/5_1_swap_$corner.spef
}
timing_line "before the flavour choice"
mark_port_paths {clk scan_en}
swap_down $::env(LP_SLACK_FLOOR)
give_back $::env(LP_SETUP_MARGIN) $::env(LP_HOLD_MARGIN)
timing_line "pass 1"
for {set pass 2} {$pass <= 3} {incr pass} {
    swap_again $::env(LP_SLACK_FLOOR)
    give_back $::env(LP_SETUP_MARGIN) $::env(LP_HOLD_MARGIN)
    timing_line "pass $pass"
}
write_swaps $reports/swaps.tsv

# The session holds the SPEF now, and the estimator cannot take over
# again, so the repairs run in a session of their own.
write_db $::env(TILE_BUILD)/5_1_swap.odb
