# Tile power recovery: swaps on the release 1.1 database

source flow/common/platform.tcl
read_stage $::env(ECO_START)
set out $::env(ECO_OUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
source eco/recovery/swap.tcl
source eco/recovery/route.tcl
file mkdir $out/reports
set floor $::env(RECOVERY_SLACK_FLOOR)
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)

# time on the start's own extraction
extract_stage $out/start.spef
timing_line start

# swap down and give back, then offer the restored cells again twice
mark_port_paths {clk scan_en}
swap_down $floor
timing_line "swapped down"
give_back $setup_margin $hold_margin
timing_line "pass 1"
for {set pass 2} {$pass <= 3} {incr pass} {
  swap_again $floor
  give_back $setup_margin $hold_margin
  timing_line "pass $pass"
}
write_swaps $out/reports/swaps.tsv

write_db $out/swapped.odb
