# Bump feed points for IR analysis

set script_dir [file dirname [info script]]
source $script_dir/outline.tcl
read_db $::env(TOP_BUILD)/3_pdn.odb
set block [ord::get_db_block]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Each rail has bumps on a 40 um square grid, and the VSS grid is offset by
# half a pitch in both directions. The first VDD column is centred on the
# SRAM column at the west edge, and the rows are centred on the die.
set bump_pitch 40.0
set pad_size 16.0
set point_step 2.0
set sram_east 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "dpd_tile" && [[$inst getBBox] xMin] == 0} {
    set sram_east [expr {max($sram_east, [microns [[$inst getBBox] xMax]])}]
  }
}
if {$sram_east == 0.0} {
  error "sources: no SRAM on the west edge"
}
set first_x [expr {$sram_east / 2}]
set first_y [expr {$die_height / 2 - 1.25 * $bump_pitch}]
set offset [dict create VDD 0.0 VSS [expr {$bump_pitch / 2}]]

# Collect the M9 straps of each rail
foreach net {VDD VSS} {
  set straps($net) {}
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    error "sources: no net $net"
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [microns [$box xMin]] [microns [$box yMin]] \
          [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  if {![llength $straps($net)]} {
    error "sources: $net has no M9 straps"
  }
}

# Points along the strap centre lines under each pad
set half [expr {$pad_size / 2}]
set lines {}
foreach net {VDD VSS} {
  set shift [dict get $offset $net]
  set points {}
  set bumps 0
  for {set x [expr {$first_x + $shift}]} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first_y + $shift}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$y - $half < 0} {
        continue
      }
      set under 0
      foreach strap $straps($net) {
        lassign $strap x0 y0 x1 y1
        if {$x1 <= $x - $half || $x0 >= $x + $half} {
          continue
        }
        set centre [expr {($x0 + $x1) / 2}]
        for {set py [expr {$y - $half + $point_step / 2}]} {$py < $y + $half} {set py [expr {$py + $point_step}]} {
          if {$py >= $y0 && $py <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $py]
            incr under
          }
        }
      }
      if {!$under} {
        error [format "sources: no %s strap under the bump at (%.2f, %.2f)" $net $x $y]
      }
      incr bumps
    }
  }
  puts "sources: $net has $bumps bumps and [llength $points] points"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

# Write the table for the sign-off configuration
set path $::env(TOP_BUILD)/reports/power_sources.toml
file mkdir [file dirname $path]
set handle [open $path w]
puts $handle "# Written by flow/top/sources.tcl from [file tail $::env(TOP_BUILD)]/3_pdn.odb"
puts $handle "\[power\]"
foreach line $lines {
  puts $handle $line
}
close $handle
puts "sources: wrote $path"
