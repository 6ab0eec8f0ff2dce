# Tile fill and final database of release 1.3

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/5_5_eco.odb
set build $::env(TILE_BUILD)

# Fill every row gap, which the kit's deck needs for continuous wells.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
