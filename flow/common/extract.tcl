# Parasitics of a routed stage

# Extraction drops the router's patches from the database it reads, so it
# runs in a session of its own that writes nothing but the SPEF.
set ::env(FLOW_CORNERS) ss
source flow/common/platform.tcl
read_stage $::env(EXTRACT_ODB)
extract_stage $::env(EXTRACT_SPEF)
