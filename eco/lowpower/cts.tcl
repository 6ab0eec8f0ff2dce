# Tile clock tree of release 1.3 and timing repair

source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/3_place.odb
read_sdc $::env(TILE_SDC)
set reports $::env(TILE_BUILD)/reports

# Estimate the tree on M5, whose 19 ohm/um is well under the platform's
# clock-wire figure of 51, and route it on M4 to M6.
set_routing_layers -signal M2-$::env(TILE_TOP_LAYER) -clock M4-$::env(TILE_TOP_LAYER)
set_wire_rc -clock -layer M5

# Drive each gated group with a stronger gate at the centre of its
# registers, since an ICGx1 takes 70 ps at SS to drive ten registers and a
# gate placed by its enable logic left 43 um of wire to them.
source flow/common/clock_gates.tcl
strengthen_clock_gates ICGx4_ASAP7_75t_L
place_clock_gates
detailed_placement

# Build the tree on the free clock alone. Each clock gate then drives its ten
# registers straight, where the builder would add two buffer levels (75 ps at SS).
repair_clock_inverters
clock_tree_synthesis -clk_nets clk -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# Take out the builder's latency-balancing buffers. It overestimates the
# branches behind the clock gates and puts three buffers (60 ps at SS) in front
# of every free register, which leaves 69 ps of skew in the tile.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "cts: removed $removed delay buffers"

estimate_parasitics -placement
detailed_placement

# Source the constraints again, so that the port budgets count from the
# propagated arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Give each leaf the smallest drive whose registers still see at most
# LP_LEAF_SLEW ps of clock slew at SS. The builder sizes every leaf for its
# largest cluster, and the leaves draw most of the tree's power.
proc sink_slew {inst} {
  set worst 0
  set driven [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  foreach pin [get_pins -of_objects $driven -filter "direction == input"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set leaf_limit $::env(LP_LEAF_SLEW)
set ladder {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set chosen [dict create]
foreach inst [get_cells clkbuf_leaf*] {
  foreach master $ladder {
    replace_cell $inst $master
    if {[sink_slew $inst] <= $leaf_limit} {
      break
    }
  }
  dict incr chosen $master
}
puts "cts: leaves within $leaf_limit ps at SS: $chosen"
detailed_placement
estimate_parasitics -placement

report_clock_latency -scenes ss -digits 1 > $reports/cts_latency.txt
report_clock_latency -scenes ff -digits 1 >> $reports/cts_latency.txt

# Repair scan_en with its case analysis lifted, since the timer gives a
# constant net no slew and its 3,000 scan-enable pins would stay on one wire.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Free the HB delay cells for hold repair. The platform bars every *xp*
# size, but an HB cell gives a buffer's hold delay in about half the cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# repair slew, setup and hold
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(TILE_SETUP_MARGIN) -hold_margin $::env(TILE_HOLD_MARGIN) \
    -max_buffer_percent 40
global_connect

# legalize
detailed_placement
check_placement -verbose

# report timing at both corners
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/cts_setup_ss.txt
report_checks -corner ff -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/cts_hold_ff.txt
set summary [open $reports/cts_summary.txt w]
puts $summary [format "worst setup slack at SS: %.1f ps" [sta::worst_slack -max -corner ss]]
puts $summary [format "total negative slack at SS: %.1f ps" [sta::total_negative_slack -max -corner ss]]
puts $summary [format "worst hold slack at FF: %.1f ps" [sta::worst_slack -min -corner ff]]
puts $summary [format "worst hold slack at SS: %.1f ps" [sta::worst_slack -min -corner ss]]
puts $summary [format "instances: %d" [llength [[ord::get_db_block] getInsts]]]
close $summary
puts [exec cat $reports/cts_summary.txt]

write_db $::env(TILE_BUILD)/4_cts.odb
