# Tile timing and abstract views

# Load one corner only, because with several loaded every view would get the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set ::env(FLOW_CORNERS) $corner
source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/3_place.odb

# leave the clock port undriven in the view
set ::timing_view 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

set views $::env(TILE_BUILD)/views
write_timing_model -library_name dpd_tile_$corner -scene $corner $views/dpd_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/dpd_tile.lef
}
