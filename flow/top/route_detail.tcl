# Top detailed route

set script_dir [file dirname [info script]]
source $script_dir/views.tcl
read_stage $::env(TOP_BUILD)/6_1_grt.odb
set reports $::env(TOP_BUILD)/reports

set_routing_layers -signal M2-$::env(TOP_TOP_LAYER) -clock M4-$::env(TOP_TOP_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(TOP_BUILD)/6_2_route.odb
