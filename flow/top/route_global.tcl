# Top global route and repair

set script_dir [file dirname [info script]]
source $script_dir/views.tcl
read_stage $::env(TOP_BUILD)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set reports $::env(TOP_BUILD)/reports

# route signals on M2 to M7 and the trees on M4 to M7
set_routing_layers -signal M2-$::env(TOP_TOP_LAYER) -clock M4-$::env(TOP_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_TOP_LAYER) $::env(TOP_ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# repair on global-route parasitics, then reroute what moved
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Keep the repeaters that slew repair placed: in T11 setup repair at global
# route removed five of them from tile 7's scan input, which left one wire of
# 370 um and 113 ps at the tile pin after the ECO.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_buffer_removal
# Free the HB delay cells for hold repair only. The platform bars every *xp*
# size, but an HB cell gives a buffer's hold delay in about half the cells.
# Freed before slew repair, they served it as repeaters: the trial T9 put an
# HB1 on tile 7's corridor scan input, 235 ps of slew and 64 ps of setup lost.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) \
  -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect
check_placement -verbose

# report timing on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports/grt_hold_ff.txt
source $script_dir/clock_spread.tcl
report_clock_spread $reports/grt_clock_spread.txt
set summary [open $reports/grt_summary.txt w]
puts $summary [format "worst setup slack at SS: %.1f ps" [sta::worst_slack -max -corner ss]]
puts $summary [format "total negative slack at SS: %.1f ps" [sta::total_negative_slack -max -corner ss]]
puts $summary [format "worst hold slack at FF: %.1f ps" [sta::worst_slack -min -corner ff]]
puts $summary [format "worst hold slack at SS: %.1f ps" [sta::worst_slack -min -corner ss]]
close $summary
puts [exec cat $reports/grt_summary.txt]

write_db $::env(TOP_BUILD)/6_1_grt.odb
