# Top parasitics of a routed stage

set ::env(FLOW_CORNERS) ss
set script_dir [file dirname [info script]]
source $script_dir/views.tcl
read_stage $::env(EXTRACT_ODB)
extract_stage $::env(EXTRACT_SPEF)
