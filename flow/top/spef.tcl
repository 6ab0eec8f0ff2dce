# Top parasitics for hand-off

set ::env(FLOW_CORNERS) ss
set script_dir [file dirname [info script]]
source $script_dir/views.tcl
read_stage $::env(TOP_BUILD)/final.odb
extract_stage $::env(TOP_BUILD)/final.spef
