# Tile timing ECO, second round

# The first round's repairs, once routed, left setup short on a few lane
# paths, so the same ECO runs again on its database and its extraction.
source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/5_3_eco.odb

# Give the hold cells between each scan input and its first register their
# LVT twins. Hold repair took RVT cells there, which cost 230 ps at SS and
# left the top 3.6 ps short from its scan port to the far tile. A twin keeps
# every pin shape, so no wire changes.
set block [ord::get_db_block]
set relaxed 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(HB[0-9]xp67_ASAP7_75t)_R$} $master -> base]} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster ${base}_L]
            incr relaxed
            set next [[$inst findITerm Y] getNet]
        }
        set net $next
    }
}
puts "eco: $relaxed hold cells on scan inputs made LVT"
set stage_out $::env(TILE_BUILD)/5_4_eco.odb
set top_layer $::env(TILE_TOP_LAYER)
set sdc $::env(TILE_SDC)
set spef $::env(TILE_BUILD)/5_3_eco.spef
source flow/common/eco.tcl
