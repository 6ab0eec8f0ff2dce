# Repair, routing and fill of an ECO

# every signal net's pins and their places, to find what the ECO touched
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc worst_line {label} {
  return [format "%s: setup at SS %.1f ps, hold at FF %.1f ps" $label \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
}

# Repair slew, setup and hold on the new cells and nets, with every start
# cell and net dont_touch. Scan paths are timed with scan_en at 1 for hold.
proc repair_added {setup_margin hold_margin slew_margin} {
  foreach net $::added_nets {
    $net setDoNotTouch 0
  }
  estimate_parasitics -placement
  puts "eco: [worst_line {placed, estimated}]"
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  # Free the start cells that a new net loads for hold repair, which only
  # adds buffers, so that it can buffer in front of their pins.
  set boundary {}
  foreach net $::added_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_start $inst] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend boundary $inst
      }
    }
  }
  puts "eco: [llength $boundary] start cells on new nets freed for hold repair"
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  foreach inst $boundary {
    $inst setDoNotTouch 1
  }
  set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  place_added
  check_placement -verbose
  estimate_parasitics -placement
  puts "eco: [worst_line {repaired, estimated}]"
  # Release the start before routing, so that the router and global_connect
  # see every net as it was.
  release_start
}

# Route the nets whose pins changed or moved; the others keep their wires.
proc route_changed {before reports} {
  file mkdir $reports
  global_connect
  set after [net_pins]
  set ripped 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr ripped
    }
  }
  puts "eco: $ripped nets new or changed"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  set unrouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets to route"
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Put the start's fill back where no new cell stands, and write the level
proc finish_level {out} {
  restore_fill
  set count 0
  foreach inst [$::block getInsts] {
    if {![is_start $inst] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  puts "eco: $count cells added"
  write_db $out/eco.odb
}
