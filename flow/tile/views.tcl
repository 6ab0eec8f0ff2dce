# Tile timing and abstract views

# Load one corner only, because with several loaded every view would get the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set ::env(FLOW_CORNERS) $corner
source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/final.odb

# Leave the clock port undriven in the view, because write_timing_model would
# add the driver's delay to every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
extract_stage $::env(TILE_BUILD)/final_$corner.spef

set views $::env(TILE_BUILD)/views
write_timing_model -library_name dpd_tile_$corner -scene $corner $views/dpd_tile_$corner.lib
source flow/common/view_limit.tcl
limit_view_input_slew $views/dpd_tile_$corner.lib
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/dpd_tile.lef
    file copy -force $::env(TILE_BUILD)/final_$corner.spef $views/dpd_tile.spef
}
