# Top outline

# Tile size from its abstract
set handle [open $::env(TILE_LEF)]
set text [read $handle]
close $handle
set start [string first "MACRO dpd_tile" $text]
if {$start < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $text $start end] \
    -> tile_width tile_height]} {
  error "outline: no size for dpd_tile in $::env(TILE_LEF)"
}

# Tile row. Origins and pitch lie on the 0.192 um grid that M4 to M7
# share, so a pin at the same offset in every tile sits on a top track.
set grid 0.192
# Tile 0 stands TOP_TILE_ORIGIN_X from the west edge, and the top region
# ends one channel short of it.
set tile_origin_x $::env(TOP_TILE_ORIGIN_X)
set tile_origin_y 5.376
set channel_width 4.824
set east_channel_min 5.0
set tile_pitch [format %.3f [expr {ceil(($tile_width + $channel_width) / $grid - 1e-6) * $grid}]]

# Die and clock corridor. The die follows the tile width.
set die_width [format %.3f [expr {ceil(($tile_origin_x + 7 * $tile_pitch + $tile_width + $east_channel_min) / $grid - 1e-6) * $grid}]]
set die_height 122.88
set corridor_height 5.376

# Top region, west of tile 0 and above the corridor
set region_east [expr {$tile_origin_x - $channel_width}]

# Rows: the corridor takes rows 1 to 18 over the full width, and the top
# region rows 20 and up. Row 0 would put its ground rail on the die edge,
# where pdngen drops the rail's vias, and row 19 would straddle the corridor
# edge and touch the tiles, so both are left out.
set row_height 0.27
set site_width 0.054
set corridor_first_row 1
set corridor_last_row 18
set region_first_row 20

# Top M5 and M6 straps, on the tiles' pattern so that the M6 straps line
# up across the row. The pin plan reads them so that M6 ports miss them.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.688
set m5_strap_offset 2.112
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.376
set m6_strap_offset 1.968
