# Top pin plan

# Expand a bus into its bit names, highest bit first
proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $base"
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc bits_of {block bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[bus_bits $block $base]
  }
  return $names
}

# Track of a horizontal layer at or below y
proc track_below {y offset pitch} {
  return [expr {$offset + floor(($y - $offset) / $pitch + 1e-6) * $pitch}]
}

# West edge groups, north to south. Group order follows the logic behind
# them: register port over the north SRAM, symbols and errors beside the
# capture, then the resets and the top's own scan ports.
set west_groups [list \
  [bits_of $block {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}] \
  [bits_of $block {sym_valid sym_ready sym_data}] \
  [bits_of $block {lb_valid lb_err}] \
  [bits_of $block {rst_n}]]
set top_scan {}
for {set chain 16} {$chain < 19} {incr chain} {
  lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_groups $top_scan

# Corridor group: the clock and every tile chain end, which run east in
# the corridor to the tiles' south pins
set corridor_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend corridor_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend corridor_pins clk scan_en
for {set chain 8} {$chain < 16} {incr chain} {
  lappend corridor_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Find the west-edge SRAM spans, where M4 is blocked
set sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [dbu 1.0]} {
    lappend sram_spans [list [expr {[microns [$box yMin]] - 0.3}] [expr {[microns [$box yMax]] + 0.3}]]
  }
}

proc in_sram_span {y spans} {
  foreach span $spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# M6 straps of the top grid, with room for the pin and its spacing
proc clear_of_m6_straps {y} {
  global m6_strap_width m6_strap_spacing m6_strap_pitch m6_strap_offset
  set keep 0.1
  set phase [expr {fmod($y - $m6_strap_offset, $m6_strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m6_strap_pitch}]
  }
  set pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
  return [expr {$phase > $pair + $keep && $phase < $m6_strap_pitch - $keep}]
}

# Spread the west groups over the edge above the corridor, one empty
# slot between groups
set pin_length 0.24
set west_top [expr {$die_height - 0.6}]
set west_bottom [expr {$corridor_height + 0.6}]
set slots 0
foreach group $west_groups {
  incr slots [expr {[llength $group] + 2}]
}
set pin_pitch [expr {($west_top - $west_bottom) / ($slots - 2)}]
puts [format "pins: %d west pins above the corridor, pitch %.3f um" \
  [expr {$slots - 2 * [llength $west_groups]}] $pin_pitch]

set slot 0
set last_y(M4) 1e9
set last_y(M6) 1e9
set m6_count 0
set m4_count 0
foreach group $west_groups {
  foreach name $group {
    set wanted [expr {$west_top - $slot * $pin_pitch}]
    if {[in_sram_span $wanted $sram_spans]} {
      # M6 over the SRAM: next free track below, clear of the straps
      set y [track_below [expr {min($wanted, $last_y(M6) - 0.128)}] 0.016 0.064]
      while {![clear_of_m6_straps $y]} {
        set y [expr {$y - 0.064}]
      }
      set layer M6
      set size [list $pin_length 0.032]
      incr m6_count
    } else {
      set y [track_below [expr {min($wanted, $last_y(M4) - 0.096)}] 0.012 0.048]
      set layer M4
      set size [list $pin_length 0.024]
      incr m4_count
    }
    if {$y < $corridor_height + 0.1} {
      error "pins: west pins run into the corridor at $name"
    }
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size $size \
      -force_to_die_boundary
    set last_y($layer) $y
    incr slot
  }
  incr slot 2
}
puts "pins: west edge $m6_count on M6, $m4_count on M4 above the corridor"

# Corridor pins on M4, three tracks apart, centred in the corridor
set y [track_below [expr {$corridor_height / 2 + ([llength $corridor_pins] - 1) * 0.072}] 0.012 0.048]
foreach name $corridor_pins {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_length 0.024] \
    -force_to_die_boundary
  set y [expr {$y - 0.144}]
}
if {$y < 0.1} {
  error "pins: corridor pins run below the die"
}
puts "pins: [llength $corridor_pins] corridor pins on M4"

# Put each DAC code port straight above the tile pin that drives it
set dac_count 0
set off_track 0
foreach name [bus_bits $block dac_code] {
  set net [[$block findBTerm $name] getNet]
  set source {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dpd_tile"} {
      set source $iterm
    }
  }
  if {$source eq ""} {
    error "pins: $name is not driven by a tile"
  }
  set box [$source getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set width [microns [$box dx]]
  if {abs(fmod($x - 0.012 + 1e-6, 0.048)) > 2e-6} {
    incr off_track
  }
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  incr dac_count
}
puts "pins: $dac_count DAC code pins on M5, $off_track off the M5 tracks"
if {$off_track} {
  error "pins: $off_track DAC code pins are off the M5 tracks"
}
