# Top detailed placement

set script_dir [file dirname [info script]]
source $script_dir/outline.tcl
source $script_dir/views.tcl
read_stage $::env(TOP_BUILD)/4_1_stitch.odb
read_sdc $::env(TOP_FUNC_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# Narrow the corridor blockage to the part under the top region. East of
# it the corridor takes the repeaters of the long scan and reset nets, and
# later the clock trunk.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == 0 && [$box xMax] == [dbu $die_width]} {
    odb::dbBlockage_destroy $blockage
  }
}
odb::dbBlockage_create $block 0 0 [dbu $region_east] [dbu $corridor_height]

# Buffer every port. The DAC codes are driven by a buffer inside each tile
# and leave straight north above it, where the top has no rows, so their
# buffers come out again. scan_en is under case analysis, which buffer_ports
# skips.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set tile_driven {}
foreach bterm [$block getBTerms] {
  if {![string match dac_code* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend tile_driven [$inst getName]
    }
  }
}
if {[llength $tile_driven]} {
  remove_buffers {*}$tile_driven
}
puts "place: [llength $tile_driven] DAC code port buffers taken out"
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer \
  -net_name scan_en_buffered

# Legalize, then repair slew, capacitance and fanout
detailed_placement
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring

# Lift the corridor blockage before the check, because it covers the
# corridor's own taps and end caps. Logic is legal by now.
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] == 0} {
    odb::dbBlockage_destroy $blockage
  }
}
check_placement -verbose

# Release the tile 0 launch registers for the later stages
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place: released $released launch registers"

write_db $::env(TOP_BUILD)/4_place.odb
write_def $::env(TOP_BUILD)/4_place.def

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 8 -format full_clock \
  -fields {fanout capacitance slew} > $reports/place_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 4 > $reports/place_hold_ff.txt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Measure areas by region
proc box_area {box} {
  return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}
set region_cells 0.0
set region_macros 0.0
set corridor_cells 0.0
set corridor_logic {}
set own_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [box_area $box]
  set name [$master getName]
  if {$name eq "dpd_tile"} {
    continue
  }
  if {[$master isBlock]} {
    set region_macros [expr {$region_macros + $area}]
    continue
  }
  if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    incr own_cells
  }
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < $corridor_height} {
    set corridor_cells [expr {$corridor_cells + $area}]
    if {![regexp {^(BUF|INV|HB|TAPCELL)} $name]} {
      lappend corridor_logic [$inst getName]
    }
  } else {
    set region_cells [expr {$region_cells + $area}]
  }
}
set region_area [expr {$region_east * ($die_height - $corridor_height)}]
set corridor_area [expr {$die_width * $corridor_height}]

# Channels from the placed tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_tile"} {
    lappend tiles [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [$inst getName] [$inst getOrient]]
  }
}
set tiles [lsort -real -index 0 $tiles]
set channels {}
set west $region_east
foreach tile $tiles {
  lappend channels [format %.3f [expr {[lindex $tile 0] - $west}]]
  set west [lindex $tile 1]
}
lappend channels [format %.3f [expr {$die_width - $west}]]

# Write the summary
set summary [open $reports/place_summary.txt w]
puts $summary "abancay_dpd placement, SS corner, placement parasitics"
puts $summary [format "own cells          %d (taps and end caps excluded)" $own_cells]
puts $summary [format "setup WNS          %.1f ps" $wns]
puts $summary [format "setup TNS          %.1f ps" $tns]
puts $summary [format "top region         %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $region_east [expr {$die_height - $corridor_height}] $region_cells $region_macros \
  [expr {100.0 * ($region_cells + $region_macros) / $region_area}]]
puts $summary [format "corridor           %.3f x %.3f um, cells %.1f um2, utilization %.1f%%, logic cells %d" \
  $die_width $corridor_height $corridor_cells [expr {100.0 * $corridor_cells / $corridor_area}] \
  [llength $corridor_logic]]
puts $summary "channels (um)      $channels"
puts $summary "macros"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $summary [format "  %-36s %-16s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}
close $summary
puts [exec cat $reports/place_summary.txt]
if {[llength $corridor_logic]} {
  puts "place: logic cells in the corridor: [lrange $corridor_logic 0 9]"
}
