# Top timing ECO

set script_dir [file dirname [info script]]
source $script_dir/views.tcl
read_stage $::env(TOP_BUILD)/6_2_route.odb
set stage_out $::env(TOP_BUILD)/6_3_eco.odb
set spef $::env(TOP_BUILD)/6_2_route.spef
set top_layer $::env(TOP_TOP_LAYER)
set sdc $::env(TOP_FUNC_SDC)

source flow/common/route_access.tcl

source flow/common/eco.tcl
