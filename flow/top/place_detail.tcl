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

# Buffer every port. scan_en is under case analysis, which buffer_ports
# skips.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer \
  -net_name scan_en_buffered

# Find the north strip's rows and the taps in them
set tile_top [expr {$tile_origin_y + $tile_height}]
set strip_rows {}
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $tile_top] && [$box xMax] > [dbu $region_east]} {
    lappend strip_rows [list [$box yMin] $row]
    dict set taken [$box yMin] {}
  }
}
set strip_rows [lsort -integer -index 0 $strip_rows]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $taken [$box yMin]] && [$box xMax] > [dbu $region_east]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Place each DAC code port buffer straight above the tile pin that drives
# it, in the lowest strip row with room. The buffers and their nets are
# fixed and kept from repair, so that each code runs straight north on M5.
set site [dbu $site_width]
set offsets {}
set row_use [dict create]
foreach bterm [$block getBTerms] {
  if {![string match dac_code* [$bterm getName]]} {
    continue
  }
  set buffer {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "place: [$bterm getName] has no port buffer"
  }
  set tile_net [[$buffer findITerm A] getNet]
  set tile_pin {}
  foreach iterm [$tile_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dpd_tile"} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq ""} {
    error "place: the buffer of [$bterm getName] is not driven by a tile"
  }
  set pin_box [$tile_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set x [expr {int(round(($pin_x - $width / 2.0) / $site)) * $site}]
  set spot {}
  foreach entry $strip_rows {
    lassign $entry y row
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set free 1
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      set spot $row
      break
    }
  }
  if {$spot eq ""} {
    error "place: no room in the north strip above [$tile_pin getInst] [[$tile_pin getMTerm] getName]"
  }
  $buffer setOrient [$spot getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $tile_net setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  dict lappend taken $y [list $x [expr {$x + $width}]]
  dict incr row_use [expr {round([microns $y] / $row_height)}]
  lappend offsets [expr {abs($x + $width / 2.0 - $pin_x) / [dbu 1.0]}]
}
set dac_buffers [llength $offsets]
set dac_offset [tcl::mathfunc::max 0 {*}$offsets]
puts [format "place: %d DAC code port buffers in the north strip, rows used %s, largest x offset from the tile pin %.3f um" \
  $dac_buffers $row_use $dac_offset]

# Keep the tile-to-tile nets from repair. Each joins abutting pins of two
# tiles across a channel without rows; the input slew limit of the tile's
# view would otherwise have repair buffer the reset hop, which the tile's own
# output drives at 84.6 ps (R15, SS), away from its straight wire.
set hops 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] < 2} {
    continue
  }
  set tiles_only 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "dpd_tile"} {
      set tiles_only 0
      break
    }
  }
  if {$tiles_only} {
    $net setDoNotTouch 1
    incr hops
  }
}
if {$hops == 0} {
  error "place: no tile-to-tile net found"
}
puts "place: $hops tile-to-tile nets kept from repair"

# Legalize, then repair slew, capacitance and fanout
detailed_placement
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring

# Lift the corridor and strip blockages before the check, because they
# cover the taps, end caps and port buffers there. Logic is legal by now.
foreach blockage [$block getBlockages] {
  set y [[$blockage getBBox] yMin]
  if {$y == 0 || $y == [dbu $tile_top]} {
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
set strip_cells 0.0
set strip_count 0
set strip_other {}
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
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $tile_top && $x > $region_east} {
    set strip_cells [expr {$strip_cells + $area}]
    incr strip_count
    if {![$inst isDoNotTouch] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      lappend strip_other [$inst getName]
    }
  } elseif {$y < $corridor_height} {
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
set strip_width [expr {$die_width - $region_east}]
set strip_area [expr {$strip_width * ($die_height - $tile_top)}]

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
puts $summary [format "north strip        %.3f x %.3f um, %d cells, %.1f um2, utilization %.1f%%, %d DAC port buffers, largest x offset %.3f um, other cells %d" \
  $strip_width [expr {$die_height - $tile_top}] $strip_count $strip_cells [expr {100.0 * $strip_cells / $strip_area}] \
  $dac_buffers $dac_offset [llength $strip_other]]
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
if {[llength $strip_other]} {
  puts "place: cells in the north strip that are no DAC port buffer: [lrange $strip_other 0 9]"
}
