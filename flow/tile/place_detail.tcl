# Tile placement repair and legalization

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/3_1_gpl.odb
read_sdc $::env(TILE_SDC)
set reports $::env(TILE_BUILD)/reports

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# repair setup
repair_timing -setup
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# report timing at SS
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup_ss.txt
report_checks -corner ss -path_delay max -group_path_count 20 \
    -format end -digits 1 >> $reports/place_setup_ss.txt
set summary [open $reports/place_summary.txt w]
puts $summary [format "worst setup slack at SS: %.1f ps" [sta::worst_slack -max -corner ss]]
puts $summary [format "total negative slack at SS: %.1f ps" [sta::total_negative_slack -max -corner ss]]

# count cells and flavours
set block [ord::get_db_block]
set cells 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary [format "cells: %d and %d taps, %.0f um2" $cells $taps $cell_area]
puts $summary [format "utilization: %.1f%% of the %.0f um2 core" [expr {100.0 * $cell_area / $core_area}] $core_area]
puts $summary [format "SLVT: %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "core width for 58%% utilization: %.2f um" [expr {$cell_area / 0.58 / ([$core dy] / double($dbu))}]]
close $summary
puts [exec cat $reports/place_summary.txt]

write_db $::env(TILE_BUILD)/3_place.odb

# list cell boxes for the picture
set handle [open $reports/3_place_cells.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $handle [format "%s %s %.3f %.3f %.3f %.3f" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
