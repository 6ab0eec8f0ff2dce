# Top clock tree: corridor trunk, balanced tile tree and the top's branch

set script_dir [file dirname [info script]]
source $script_dir/outline.tcl
source $script_dir/views.tcl
read_stage $::env(TOP_BUILD)/4_place.odb
read_sdc $::env(TOP_FUNC_SDC)
set_routing_layers -signal M2-$::env(TOP_TOP_LAYER) -clock M4-$::env(TOP_TOP_LAYER)
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Create one clock buffer at a corridor point and return its output net
set buffer_master [$db findMaster $::env(TOP_CLOCK_BUFFER)]
proc clock_buffer {name input x y} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set width [$buffer_master getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Clone every clock gate with more than TOP_GATE_DIRECT registers, so that
# each gate drives one group of nearby registers without a tree of its own,
# as in the tile. Each gate is an ICGx4 at the centre of its registers.
source flow/common/clock_gates.tcl
clone_clock_gates $::env(TOP_GATE_DIRECT)
strengthen_clock_gates ICGx4_ASAP7_75t_L
place_clock_gates
detailed_placement

# Take the tiles' and SRAMs' clock pins off the port net. The tiles get the
# balanced tree, and the SRAMs join the top's registers once their tree is built.
set clk [$block findNet clk]
set tile_pins {}
set sram_pins {}
foreach iterm [$clk getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "dpd_tile"} {
    lappend tile_pins $iterm
    $iterm disconnect
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
set top_sinks {}
foreach iterm [$clk getITerms] {
  lappend top_sinks $iterm
  $iterm disconnect
}
puts "cts: [llength $tile_pins] tile pins, [llength $sram_pins] SRAM clock pins and [llength $top_sinks] top sinks taken off clk"

# Tile clock pins, west to east
set tile_x {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  lappend tile_x [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
}
set tile_x [lsort -real -index 0 $tile_x]
set root_x [expr {([lindex $tile_x 0 0] + [lindex $tile_x end 0]) / 2.0}]

# Run the trunk east along the corridor from the clock port to the middle
# of the row, with a repeater every TOP_TRUNK_STEP um. The trunk, the tile
# tree and the top branch each keep rows of their own in the corridor, so
# that their wires do not run side by side on neighbouring tracks.
set trunk_y $::env(TOP_TRUNK_Y)
set tile_tree_y $::env(TOP_TILE_TREE_Y)
set branch_y $::env(TOP_BRANCH_Y)
set step $::env(TOP_TRUNK_STEP)
set source $clk
set count [expr {int(ceil($root_x / $step)) - 1}]
for {set index 1} {$index <= $count} {incr index} {
  set source [clock_buffer clk_trunk_$index $source [expr {$root_x * $index / ($count + 1)}] $trunk_y]
}
set root_input $source
set root [clock_buffer clk_root $root_input $root_x $tile_tree_y]

# Split the root three times, so that each tile pin sits at the same wire
# length and buffer depth from the root.
proc split_level {name input centres half depth} {
  global tile_tree_y tile_x
  if {$depth == 0} {
    [lindex $tile_x [lindex $centres 1] 1] connect $input
    return
  }
  set centre [lindex $centres 0]
  set first [lindex $centres 1]
  set west [expr {$centre - $half}]
  set east [expr {$centre + $half}]
  set west_net [clock_buffer ${name}_w $input $west $tile_tree_y]
  set east_net [clock_buffer ${name}_e $input $east $tile_tree_y]
  set span [expr {1 << ($depth - 1)}]
  split_level ${name}_w $west_net [list $west $first] [expr {$half / 2.0}] [expr {$depth - 1}]
  split_level ${name}_e $east_net [list $east [expr {$first + $span}]] [expr {$half / 2.0}] [expr {$depth - 1}]
}
set pitch [expr {[lindex $tile_x 1 0] - [lindex $tile_x 0 0]}]
split_level clk_tile $root [list $root_x 0] [expr {2 * $pitch}] 3

# Return to the top region from trunk repeater TOP_BRANCH_TAP (0 is the root),
# so that the top's registers arrive with the tile registers' mean at SS and FF.
# The branch starts with a buffer of its own beside the tap. Hung on the
# root's output, its wire ran along the west half of the tile tree and made
# tiles 0 to 3 arrive 22 to 30 ps after tiles 4 to 7 at SS.
set tap $::env(TOP_BRANCH_TAP)
if {$tap == 0} {
  set source $root_input
  set tap_x $root_x
} else {
  set source [[[$block findInst clk_trunk_$tap] findITerm Y] getNet]
  set tap_x [expr {$root_x * $tap / (int(ceil($root_x / $step)))}]
}
set source [clock_buffer clk_branch_0 $source $tap_x $branch_y]
set return_x $::env(TOP_BRANCH_X)
set count $::env(TOP_BRANCH_REPEATERS)
for {set index 1} {$index <= $count} {incr index} {
  set x [expr {$tap_x - ($tap_x - $return_x) * $index / $count}]
  set source [clock_buffer clk_branch_$index $source $x $branch_y]
}
set branch $source
foreach iterm $top_sinks {
  $iterm connect $branch
}
puts [format "cts: root at %.3f um, %d trunk repeaters, top branch from %.3f to %.3f um" $root_x [expr {int(ceil($root_x / $step)) - 1}] $tap_x $return_x]

# Fix the corridor buffers in place, and route the nets between them at
# double spacing, so that the other corridor wires couple less onto them.
# A double width as well broke the kit's rectangle-only rule at 48 via
# landings in detailed routing. Nets that end on a port or a tile pin keep
# the default rule.
detailed_placement
proc corridor_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clk_trunk_* $name] || $name eq "clk_root" ||
                [string match clk_tile* $name] || [string match clk_branch_* $name]}]
}
create_ndr -name corridor_clock -spacing {M4:M7 *2}
set corridor_nets {}
foreach inst [$block getInsts] {
  if {![corridor_buffer $inst]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set inside 1
  foreach iterm [$net getITerms] {
    if {![corridor_buffer [$iterm getInst]]} {
      set inside 0
    }
  }
  if {$inside} {
    lappend corridor_nets [$net getName]
  }
}
foreach net $corridor_nets {
  assign_ndr -ndr corridor_clock -net $net
}
puts "cts: [llength $corridor_nets] corridor clock nets at double spacing"
global_connect

# Build trees on the top's branch and the register clock only
set tree_nets [list [$branch getName] reg_clk]
puts "cts: trees on [llength $tree_nets] nets"
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# Give each SRAM a clock buffer of its own beside its clock pin, fed from
# the output of the first buffer of the registers' tree. The SRAMs then
# sample their inputs about 50 ps before the registers at SS, enough for
# their 50 ps of hold without hold buffers. Three SRAMs (75 fF of clock pin)
# hung on one buffer of the tree's second level made its twelve leaves
# 40 to 80 ps late.
set register_root ""
foreach iterm [$branch getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match clkbuf_regs_* [$inst getName]]} {
    set register_root $inst
  }
}
if {$register_root eq ""} {
  error "cts: no root buffer of the registers' tree on [$branch getName]"
}
set sram_feed [[$register_root findITerm Y] getNet]
set sram_master [$db findMaster $::env(TOP_SRAM_CLOCK_BUFFER)]
set index 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $sram_master clk_sram_$index]
  $inst setLocation [expr {[$box xMax] + [dbu 0.54]}] [$box yMin]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_sram_${index}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $sram_feed
  [$inst findITerm Y] connect $output
  $iterm connect $output
  puts "cts: [[$iterm getInst] getName] clocked by clk_sram_$index from [$register_root getName]"
  incr index
}
estimate_parasitics -placement
detailed_placement

# Source the constraints again, so that the port budgets count from the
# propagated arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1 > $reports/cts_latency.txt
report_clock_latency -scenes ff -digits 1 >> $reports/cts_latency.txt
source $script_dir/clock_spread.tcl
report_clock_spread $reports/cts_clock_spread.txt
write_db $::env(TOP_BUILD)/5_0_tree.odb
if {[info exists ::env(TOP_TREE_ONLY)]} {
  exit
}

# Repair scan_en with its case analysis lifted, since the timer gives a
# constant net no slew. Break every wire longer than TOP_MAX_WIRE_LENGTH um:
# the scan inputs of the far tiles ran 500 um along the corridor on one
# wire, with 1.4 ns of slew at the tile pin, which no Liberty limit flags.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports scan_en]

# repair slew, setup and hold
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
# Keep the repeaters that slew repair placed: in T11 setup repair at global
# route removed five of them from tile 7's scan input, which left one wire of
# 370 um and 113 ps at the tile pin after the ECO.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_buffer_removal
# Free the HB delay cells for hold repair only. The platform bars every *xp*
# size, but an HB cell gives a buffer's hold delay in about half the cells.
# Freed before slew repair, they served it as repeaters: the trial T9 put an
# HB1 on tile 7's corridor scan input, 235 ps of slew and 64 ps of setup lost.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) \
  -max_buffer_percent 40
global_connect
detailed_placement
check_placement -verbose

# report timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/cts_hold_ff.txt
set summary [open $reports/cts_summary.txt w]
puts $summary [format "worst setup slack at SS: %.1f ps" [sta::worst_slack -max -corner ss]]
puts $summary [format "total negative slack at SS: %.1f ps" [sta::total_negative_slack -max -corner ss]]
puts $summary [format "worst hold slack at FF: %.1f ps" [sta::worst_slack -min -corner ff]]
puts $summary [format "worst hold slack at SS: %.1f ps" [sta::worst_slack -min -corner ss]]
close $summary
puts [exec cat $reports/cts_summary.txt]

write_db $::env(TOP_BUILD)/5_cts.odb
