# Tile floorplan

source flow/common/platform.tcl

# read netlist
foreach lef $::env(FLOW_LEF) {
    read_lef $lef
}
read_verilog $::env(TILE_BUILD)/synth.v
link_design dpd_tile

# The core spans the full width, since the channels between tiles belong to the
# top. It stops one row short of the north and south edges, where pdngen would
# drop every via of a rail cut in half by the outline.
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
set row 0.27
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row $width [expr {$height - $row}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# insert taps and end caps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# report utilization
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / ($width * ($height - 2 * $row))}]
puts [format "floorplan: %d cells, %.1f um2, utilization %.1f%% of %.2f x %.2f um" \
    [llength [$block getInsts]] $cell_area $utilization $width $height]

write_db $::env(TILE_BUILD)/1_1_outline.odb
