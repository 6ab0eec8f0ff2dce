# Tile power recovery: slew and capacitance margin on the routed tile

source flow/common/platform.tcl
read_stage $::env(ECO_OUT)/routed.odb
set out $::env(ECO_OUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source eco/recovery/swap.tcl
source eco/recovery/route.tcl
read_swaps $out/reports/swaps.tsv

# Time on the routed wires with the chosen restores. Extract first, since
# a restored cell's pins no longer meet its old wires.
extract_stage $out/limits.spef
set restores [dict create]
set in [open $out/reports/restores.tsv]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name master
  replace_cell [get_cells $name] $master
  dict set restores $name $master
}
close $in
timing_line "restores chosen"

# Sign-off's extraction gave six pins 2 ps over the kit's 320 ps slew limit,
# which this session's did not, so restore the drivers of every pin over a
# tighter limit here.
set_max_transition $::env(RECOVERY_SLEW_LIMIT) [current_design]
set before [dict keys $::original]
repair_limits
foreach name $before {
  if {![dict exists $::original $name]} {
    dict set restores $name [[[$block findInst $name] getMaster] getName]
  }
}
timing_line "limit restores chosen"

# This session's database lost the router's patches to extraction, so it
# writes only the list; the next session makes the restores.
set list [open $out/reports/restores.tsv w]
dict for {name master} $restores {
  puts $list "$name\t$master"
}
close $list
write_swaps $out/reports/swaps.tsv
puts "swap: [dict size $restores] cells to restore"
