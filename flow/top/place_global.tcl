# Top global placement

set script_dir [file dirname [info script]]
source $script_dir/outline.tcl
source $script_dir/views.tcl
read_stage $::env(TOP_BUILD)/3_pdn.odb
read_sdc $::env(TOP_FUNC_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Find tile 0, the westmost tile
set tile0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_tile"} {
    if {$tile0 eq "" || [[$inst getBBox] xMin] < [[$tile0 getBBox] xMin]} {
      set tile0 $inst
    }
  }
}

# Trace each west input of tile 0 back through buffers and inverters to
# the register that drives it
proc driving_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set west_edge [[$tile0 getBBox] xMin]
set launch {}
foreach iterm [$tile0 getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  if {[$box xMin] - $west_edge > [dbu 1.0]} {
    continue
  }
  set register [driving_register [$iterm getNet]]
  if {$register eq ""} {
    puts "place: [[$iterm getMTerm] getName] of tile 0 has no register behind it"
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set launch [$register getName] [list $register $y]
}
set sources [dict create]
dict for {name entry} $launch {
  regsub {\\?\[.*} $name {} bus
  dict incr sources $bus
}
puts "place: [dict size $launch] registers launch into tile 0 ($sources)"

# Place those registers at the east edge of the top region, each in the row
# level with its tile pin. Registers that share a row stand side by side.
# They stay FIRM through global and detailed placement, which keeps the
# channel wires short and leaves room west of them for hold delay cells.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= [dbu $corridor_height] && [[$row getBBox] xMax] <= [dbu $region_east]} {
    lappend rows $row
  }
}
set site [dbu $site_width]
set edge_margin [dbu 1.08]
set cursor [dict create]
foreach entry [lsort -integer -index 1 [dict values $launch]] {
  lassign $entry register y
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set best $row
    }
  }
  if {$best eq ""} {
    error "place: no top row level with [$register getName]"
  }
  set box [$best getBBox]
  set name [$best getName]
  if {![dict exists $cursor $name]} {
    dict set cursor $name [expr {[$box xMax] - $edge_margin}]
  }
  set width [[$register getMaster] getWidth]
  set x [expr {([dict get $cursor $name] - $width) / $site * $site}]
  dict set cursor $name $x
  $register setOrient [$best getOrient]
  $register setLocation $x [$box yMin]
  $register setPlacementStatus FIRM
}

# Routability mode is left off: its estimate counts the tiles, which block
# M1 to M6, as overflow, and it then stops short of the density target.
set_routing_layers -signal M2-$::env(TOP_TOP_LAYER)
global_placement -timing_driven -density 0.6

# Connect the placer's timing buffers to the supplies
global_connect

write_db $::env(TOP_BUILD)/4_0_gpl.odb
