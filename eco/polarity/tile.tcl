# Tile polarity ECO on the release 1.0 database

source flow/common/platform.tcl
read_stage $::env(ECO_START)
set out $::env(ECO_OUT)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
source eco/polarity/edit.tcl
source eco/polarity/repair.tcl

global_route -start_incremental
lift_fill
record_start
freeze_start
set before_pins [net_pins]

# signals of the start
set rst_tree [signal_tree [net_of east_rst_out_reg QN]]
set scan_enable_tree [signal_tree [[$block findBTerm scan_en] getNet]]
set chain_regs {}
for {set bit 10} {$bit <= 16} {incr bit} {
  lappend chain_regs [inst_named "east_coef_out\[$bit\]_reg"]
}
lappend chain_regs [inst_named u_bank.write_valid_reg]
set code_regs {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend code_regs [inst_named "dac_code\[$bit\]_reg"]
}


# places: the decode by the chain register, the pipeline by the codes
set chain_place [centroid $chain_regs]
set code_place [centroid $code_regs]
lassign $chain_place chain_x chain_y
lassign $code_place code_x code_y
set middle_place [list [expr {($chain_x + $code_x) / 2}] [expr {($chain_y + $code_y) / 2}]]

# Decode chain address 127 with the valid bit: all eight flops at 1, so
# every QN low.
set qn {}
foreach inst $chain_regs {
  lappend qn [[$inst findITerm QN] getNet]
}
set rst_chain [tap $rst_tree 1 $chain_place eco_polarity_rst_chain]
set high [add_gate OR4x1_ASAP7_75t_L eco_polarity_decode_high $chain_place [list A [lindex $qn 7] B [lindex $qn 6] C [lindex $qn 5] D [lindex $qn 4]]]
set low [add_gate OR4x1_ASAP7_75t_L eco_polarity_decode_low $chain_place [list A [lindex $qn 3] B [lindex $qn 2] C [lindex $qn 1] D [lindex $qn 0]]]
set select [add_gate NOR2x1_ASAP7_75t_L eco_polarity_decode $chain_place [list A $high B $low]]
set enable [add_gate OR2x2_ASAP7_75t_L eco_polarity_shadow_enable $chain_place [list A $select B $rst_chain]]

# shadow polarity behind its own clock gate
set gate [add_cell ICGx1_ASAP7_75t_L {u_bank.u_polarity_shadow_gate.u_icg} $chain_place]
hook $gate ENA $enable
hook $gate CLK [leaf_near $chain_place {east_coef_out*_reg}]
hook $gate SE [tap $scan_enable_tree 0 $chain_place eco_polarity_scan_enable_shadow]
set shadow_clock [new_net {u_bank.polarity_shadow_clk}]
hook $gate GCLK $shadow_clock
set data_qn [net_of "east_coef_out\[0\]_reg" QN]
set shadow_d [add_gate NOR2x1_ASAP7_75t_L eco_polarity_shadow_d $chain_place [list A $data_qn B $rst_chain]]
set shadow [add_cell SDFHx1_ASAP7_75t_L {u_bank.polarity_shadow_reg} $chain_place]
hook $shadow CLK $shadow_clock
hook $shadow D $shadow_d
set shadow_qn [new_net {u_bank.polarity_shadow_qn}]
hook $shadow QN $shadow_qn

# active polarity on the active bank's gated clock
set active_d [add_gate NOR2x1_ASAP7_75t_L eco_polarity_active_d $chain_place [list A $shadow_qn B $rst_chain]]
set active [add_cell SDFHx1_ASAP7_75t_L {u_bank.polarity_reg} $chain_place]
hook $active CLK [leaf_near $chain_place {u_bank.g_entry*.active_q*_reg}]
hook $active D $active_d
set active_qn [new_net {u_bank.polarity_qn}]
hook $active QN $active_qn

# two pipeline stages beside the lanes' valid bits
set rst_middle [tap $rst_tree 1 $middle_place eco_polarity_rst_middle]
set first_d [add_gate NOR2x1_ASAP7_75t_L eco_polarity_first_d $middle_place [list A $active_qn B $rst_middle]]
set first [add_cell SDFHx1_ASAP7_75t_L {g_lane\[0\].u_lane.first_invert_q_reg} $middle_place]
hook $first CLK [leaf_near $middle_place {g_lane*.u_lane.pair_q*_reg}]
hook $first D $first_d
set first_qn [new_net {g_lane\[0\].u_lane.first_invert_q_qn}]
hook $first QN $first_qn

set rst_code [tap $rst_tree 1 $code_place eco_polarity_rst_code]
set second_d [add_gate NOR2x1_ASAP7_75t_L eco_polarity_second_d $code_place [list A $first_qn B $rst_code]]
set second [add_cell SDFHx1_ASAP7_75t_L {g_lane\[0\].u_lane.second_invert_q_reg} $code_place]
hook $second CLK [leaf_near $code_place {dac_code*_reg}]
hook $second D $second_d
set second_qn [new_net {g_lane\[0\].u_lane.second_invert_q_qn}]
hook $second QN $second_qn

# Complement each code outside reset: the output register loads its old
# input XOR (polarity and not reset), which is 128 in reset as before.
set invert [add_gate NOR2x1_ASAP7_75t_L eco_polarity_invert $code_place [list A $second_qn B $rst_code]]
for {set bit 0} {$bit < 48} {incr bit} {
  cut_in "dac_code\[$bit\]_reg" D XOR2x2_ASAP7_75t_L eco_polarity_code_$bit A [list B $invert]
}

# scan: each new flop joins the nearest link of the tile's chains
set chains [trace_chains]
foreach flop [list $shadow $active $first $second] {
  hook $flop SE [tap $scan_enable_tree 0 [center $flop] eco_polarity_scan_enable_[llength $added_cells]]
}
place_added
foreach flop [list $shadow $active $first $second] {
  set chains [stitch $flop $chains {0 1}]
}
file mkdir $out/reports
write_chains $chains $out/reports/scan_chains.txt
write_leaves $out/reports/clock_leaves.txt

# repair the new nets only, then route what changed
repair_added $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SLEW_MARGIN)
route_changed $before_pins $out/reports

# fill and write
finish_level $out
