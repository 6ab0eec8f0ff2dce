# Top polarity ECO on the release 1.0 database

source flow/top/views.tcl
read_stage $::env(ECO_START)
set out $::env(ECO_OUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_routing_layers -signal M2-$::env(TOP_TOP_LAYER) -clock M4-$::env(TOP_TOP_LAYER)
source eco/polarity/edit.tcl
source eco/polarity/repair.tcl

global_route -start_incremental
lift_fill
record_start
freeze_start
set before_pins [net_pins]

# signals of the start: the core reset is the synchronizer's QN
set rst_tree [signal_tree [net_of u_reset_sync.u_core_sync.stage2_reg QN]]
set scan_enable_tree [signal_tree [[$block findBTerm scan_en] getNet]]
set address_regs {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_regs [inst_named "u_regfile.command_addr\[$bit\]_reg"]
}
set chain_regs [list [inst_named u_coef_master.chain_valid_reg]]
for {set bit 0} {$bit < 7} {incr bit} {
  lappend chain_regs [inst_named "u_coef_master.chain_entry\[$bit\]_reg"]
}
set decode_place [centroid [concat $address_regs [list [inst_named u_regfile.select_coef_reg]]]]
set master_place [centroid $chain_regs]
set read_place [center [inst_named "u_regfile.read_data\[0\]_reg"]]

# Decode POLARITY (0x07F): address bits 0 to 6 at 1 (QN low), 7 to 11 at 0
# (QN high), outside reset.
set address_qn {}
foreach inst $address_regs {
  lappend address_qn [[$inst findITerm QN] getNet]
}
set rst_decode [tap $rst_tree 0 $decode_place eco_polarity_rst_decode]
set low [add_gate OR4x1_ASAP7_75t_L eco_polarity_address_low $decode_place \
  [list A [lindex $address_qn 0] B [lindex $address_qn 1] C [lindex $address_qn 2] D [lindex $address_qn 3]]]
set middle [add_gate OR3x1_ASAP7_75t_L eco_polarity_address_middle $decode_place \
  [list A [lindex $address_qn 4] B [lindex $address_qn 5] C [lindex $address_qn 6]]]
set high [add_gate AND5x1_ASAP7_75t_L eco_polarity_address_high $decode_place \
  [list A [lindex $address_qn 7] B [lindex $address_qn 8] C [lindex $address_qn 9] D [lindex $address_qn 10] E [lindex $address_qn 11]]]
set clear [add_gate NOR3x1_ASAP7_75t_L eco_polarity_address_clear $decode_place [list A $low B $middle C $rst_decode]]
set select [add_gate AND2x2_ASAP7_75t_L eco_polarity_select_d $decode_place [list A $clear B $high]]

# POLARITY takes the COEF path to the chain: its select joins select_coef
cut_in u_regfile.select_coef_reg D OR2x2_ASAP7_75t_L eco_polarity_select_coef_d A [list B $select]

set select_flop [add_cell SDFHx1_ASAP7_75t_L u_regfile.select_polarity_reg $decode_place]
set decode_clock [net_of u_regfile.select_coef_reg CLK]
lappend clock_leaves $decode_clock
hook $select_flop CLK $decode_clock
hook $select_flop D $select
set select_qn [new_net u_regfile.select_polarity_qn]
hook $select_flop QN $select_qn

# Keep the master copy of the polarity: load chain_data[0] when the chain
# carries entry 127, behind its own clock gate.
set chain_qn {}
foreach inst $chain_regs {
  lappend chain_qn [[$inst findITerm QN] getNet]
}
set rst_master [tap $rst_tree 0 $master_place eco_polarity_rst_master]
set entry_high [add_gate OR4x1_ASAP7_75t_L eco_polarity_entry_high $master_place \
  [list A [lindex $chain_qn 0] B [lindex $chain_qn 7] C [lindex $chain_qn 6] D [lindex $chain_qn 5]]]
set entry_low [add_gate OR4x1_ASAP7_75t_L eco_polarity_entry_low $master_place \
  [list A [lindex $chain_qn 4] B [lindex $chain_qn 3] C [lindex $chain_qn 2] D [lindex $chain_qn 1]]]
set entry [add_gate NOR2x1_ASAP7_75t_L eco_polarity_entry $master_place [list A $entry_high B $entry_low]]
set enable [add_gate OR2x2_ASAP7_75t_L eco_polarity_master_enable $master_place [list A $entry B $rst_master]]
set gate [add_cell ICGx1_ASAP7_75t_L {u_coef_master.u_polarity_gate.u_icg} $master_place]
hook $gate ENA $enable
hook $gate CLK [leaf_near $master_place u_coef_master.chain_valid_reg]
hook $gate SE [tap $scan_enable_tree 0 $master_place eco_polarity_scan_enable_gate]
set master_clock [new_net u_coef_master.polarity_clk]
hook $gate GCLK $master_clock
set master_d [add_gate NOR2x1_ASAP7_75t_L eco_polarity_master_d $master_place \
  [list A [net_of "u_coef_master.chain_data\[0\]_reg" QN] B $rst_master]]
set master_flop [add_cell SDFHx1_ASAP7_75t_L u_coef_master.polarity_reg $master_place]
hook $master_flop CLK $master_clock
hook $master_flop D $master_d
set master_qn [new_net u_coef_master.polarity_qn]
hook $master_flop QN $master_qn

# Read POLARITY into read_data[0]: add (not reset, a read, select_polarity
# and polarity) to the bit's old input.
set rst_read [tap $rst_tree 0 $read_place eco_polarity_rst_read]
set term [add_gate NOR3x1_ASAP7_75t_L eco_polarity_read_term $read_place [list A $rst_read B $select_qn C $master_qn]]
cut_in "u_regfile.read_data\[0\]_reg" D AO21x1_ASAP7_75t_L eco_polarity_read_d B \
  [list A1 $term A2 [net_of u_regfile.command_write_reg QN]]

# scan: both new flops join the top's clk chains
set chains [trace_chains]
foreach flop [list $select_flop $master_flop] {
  hook $flop SE [tap $scan_enable_tree 0 [center $flop] eco_polarity_scan_enable_[llength $added_cells]]
}
place_added
foreach flop [list $select_flop $master_flop] {
  set chains [stitch $flop $chains {16 17}]
}
file mkdir $out/reports
write_chains $chains $out/reports/scan_chains.txt
write_leaves $out/reports/clock_leaves.txt

# repair the new nets only, then route what changed
repair_added $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SLEW_MARGIN)
route_changed $before_pins $out/reports

# fill and write
finish_level $out
