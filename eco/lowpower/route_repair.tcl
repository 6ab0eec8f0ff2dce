# Tile global route and repair after the flavour choice

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/5_1_swap.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set reports $::env(TILE_BUILD)/reports
source eco/recovery/route.tcl

# route the final masters
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TILE_TOP_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_swap.rpt -verbose
estimate_parasitics -global_routing
timing_line "after the flavour choice"

# A twin's smaller input speeds its driver, and with it the other loads on
# that net, so hold can fall where no register was swapped. Repair it with
# delay cells, and let the repairs take back any flavour that a path needs.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(TILE_SETUP_MARGIN) -hold_margin $::env(TILE_HOLD_MARGIN) \
    -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_swap.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
timing_line "after repair"

# report timing on global-route parasitics
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/grt_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 > $reports/grt_hold_ff.txt
set summary [open $reports/grt_summary.txt w]
puts $summary [format "worst setup slack at SS: %.1f ps" [sta::worst_slack -max -corner ss]]
puts $summary [format "total negative slack at SS: %.1f ps" [sta::total_negative_slack -max -corner ss]]
puts $summary [format "worst hold slack at FF: %.1f ps" [sta::worst_slack -min -corner ff]]
puts $summary [format "worst hold slack at SS: %.1f ps" [sta::worst_slack -min -corner ss]]
close $summary
puts [exec cat $reports/grt_summary.txt]

write_db $::env(TILE_BUILD)/5_1_grt.odb
