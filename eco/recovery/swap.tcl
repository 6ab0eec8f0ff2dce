# Low-power cell swaps with slack

# Each swappable master has one cheaper twin of the same function and no
# greater width: its smaller drive in RVT where the kit has one, else its own
# drive in RVT. A cell that keeps its place and narrows leaves a gap for the
# fill, so no cell moves.
set ::smaller {
  XNOR2x2 XNOR2xp5 XNOR2x1 XNOR2xp5 XOR2x2 XOR2xp5 XOR2x1 XOR2xp5
  NAND2x1 NAND2xp5 NAND2x1p5 NAND2xp5 NAND2x2 NAND2xp5 NAND3x1 NAND3xp33
  NOR2x1 NOR2xp67 NOR2x1p5 NOR2xp67 NOR2x2 NOR2xp67 NOR3x1 NOR3xp33
  INVx1 INVxp67 INVx2 INVxp67 AOI21x1 AOI21xp5 OAI21x1 OAI21xp5 AOI22x1 AOI22xp5 OAI22x1 OAI22xp5
  AND2x4 AND2x2 AND2x6 AND2x2 OR2x4 OR2x2 OR2x6 OR2x2 AO21x2 AO21x1 MAJx3 MAJx2
  BUFx3 BUFx2 BUFx4 BUFx2 BUFx4f BUFx2 BUFx5 BUFx3 BUFx6f BUFx4
}

proc twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[dict exists $::smaller $base]} {
    set base [dict get $::smaller $base]
  }
  set twin ${base}_ASAP7_75t_R
  set lef [[ord::get_db] findMaster $twin]
  if {$lef eq "NULL" || [get_lib_cells -quiet */$twin] eq ""
      || [$lef getWidth] > [[[ord::get_db] findMaster $master] getWidth]} {
    return ""
  }
  return $twin
}

proc is_register {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

# Mark every cell between a port and its first register, the register
# included, so that the level's port timing stays close to what it was.
proc mark_port_paths {skip} {
  set ::port_cells [dict create]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        dict set ::port_cells [$inst getName] 1
        if {[is_register $inst]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend todo $next
          }
        }
      }
    }
  }
  puts "swap: [dict size $::port_cells] cells on port paths kept"
}

# Escape the brackets of bus and array names, which get_pins reads as a
# pattern.
proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# worst setup slack through a cell's outputs
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap every logic cell with slack above the floor to its twin. Clock cells,
# clock gates, hold cells, port paths and dont_touch cells keep their
# masters. The give-back moves only the cells in ::movable.
proc swap_down {floor} {
  set ::original [dict create]
  set ::movable [dict create]
  set ::eligible {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || [string match clk* $name]
        || [string match ICG* $master] || [string match HB* $master]
        || [dict exists $::port_cells $name]} {
      continue
    }
    set twin [twin $master]
    if {$twin ne "" && [cell_slack $name] >= $floor} {
      lappend ::eligible [list $name $master $twin]
    }
  }
  foreach item $::eligible {
    lassign $item name master twin
    dict set ::original $name $master
    dict set ::movable $name 1
    replace_cell [get_cells $name] $twin
  }
  puts "swap: [llength $::eligible] cells swapped down"
}

# Swap again every eligible cell that the give-back restored and that has
# slack above the floor now. The next give-back moves only these, so the
# cells kept so far stay swapped.
proc swap_again {floor} {
  set ::movable [dict create]
  foreach item $::eligible {
    lassign $item name master twin
    if {![dict exists $::original $name] && [cell_slack $name] >= $floor} {
      dict set ::movable $name 1
    }
  }
  foreach item $::eligible {
    lassign $item name master twin
    if {[dict exists $::movable $name]} {
      dict set ::original $name $master
      replace_cell [get_cells $name] $twin
    }
  }
  puts "swap: [dict size $::movable] cells swapped again"
}

proc restore {name} {
  replace_cell [get_cells $name] [dict get $::original $name]
  dict unset ::original $name
  dict unset ::movable $name
}

# Movable cells on a path: its launching register first, since a register's
# twin saves little and slows every path from it, then the logic cells,
# slowest stage first.
proc movable_stages {path} {
  set registers {}
  set logic {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $::movable $name]} {
        if {[is_register [$::block findInst $name]]} {
          lappend registers $name
        } else {
          lappend logic [list $name [expr {$arrival - $previous}]]
        }
      }
    }
    set previous $arrival
  }
  return [concat $registers [lmap item [lsort -real -decreasing -index 1 $logic] {lindex $item 0}]]
}

# Restore cells along every setup path under the margin at the slow corner
# until each path meets it. Path objects go stale once the netlist changes,
# so each round reads its paths before any swap.
proc repair_setup {margin} {
  set restored 0
  for {set round 1} {$round <= 300} {incr round} {
    set work {}
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $margin] {
      lappend work [list [get_full_name [get_property $path endpoint]] [movable_stages $path]]
    }
    set before $restored
    foreach item $work {
      lassign $item end names
      set pin [get_pins [escape $end]]
      foreach name $names {
        if {[get_property $pin slack_max] >= $margin} {
          break
        }
        if {[dict exists $::movable $name]} {
          restore $name
          incr restored
        }
      }
    }
    puts "swap: setup round $round, [llength $work] paths under $margin ps, $restored restored"
    if {[llength $work] == 0 || $restored == $before} {
      break
    }
  }
}

# A slower cell only adds hold slack, but a register in RVT needs more hold
# time. Restore the capturing register of every hold path under the margin
# at the fast corner.
proc repair_hold {margin} {
  set restored 0
  for {set round 1} {$round <= 20} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 300 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {![$pin is_top_level_port]} {
        lappend ends [[sta::sta_to_db_inst [$pin instance]] getName]
      }
    }
    set before $restored
    foreach name $ends {
      if {[dict exists $::original $name]} {
        restore $name
        incr restored
      }
    }
    puts "swap: hold round $round, [llength $ends] paths under $margin ps, $restored registers restored"
    if {$restored == $before} {
      break
    }
  }
}

# Restore the drivers of pins that break a slew or capacitance limit.
proc repair_limits {} {
  for {set round 1} {$round <= 10} {incr round} {
    with_output_to_variable report {
      report_check_types -max_slew -max_capacitance -violators
    }
    set drivers [dict create]
    foreach line [split $report \n] {
      if {![regexp {VIOLATED} $line]} {
        continue
      }
      set pin [get_pins -quiet [escape [lindex [split [string trim $line]] 0]]]
      if {$pin eq ""} {
        puts "swap: limit pin not found: [string trim $line]"
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set name [[sta::sta_to_db_inst [$driver instance]] getName]
        if {[dict exists $::original $name]} {
          dict set drivers $name 1
        }
      }
    }
    foreach name [dict keys $drivers] {
      restore $name
    }
    puts "swap: limit round $round, [dict size $drivers] drivers restored"
    if {[dict size $drivers] == 0} {
      break
    }
  }
}

# let the give-back restore any swapped cell
proc free_all {} {
  set ::movable [dict create]
  foreach name [dict keys $::original] {
    dict set ::movable $name 1
  }
}

# Give back along setup paths, then mend hold and limits, and give back
# again with every swapped cell movable, since a restored cell loads its
# driver more.
proc give_back {setup_margin hold_margin} {
  repair_setup $setup_margin
  repair_hold $hold_margin
  set_case_analysis 1 [get_ports scan_en]
  repair_hold $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_limits
  free_all
  repair_setup $setup_margin
}

proc read_swaps {file} {
  set ::original [dict create]
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name start final
    dict set ::original $name $start
  }
  close $in
  free_all
  puts "swap: [dict size $::original] swapped cells read"
}

# Write each swapped cell with its start and final master.
proc write_swaps {file} {
  set out [open $file w]
  puts $out "instance\tstart\tfinal"
  foreach name [lsort [dict keys $::original]] {
    puts $out "$name\t[dict get $::original $name]\t[[[$::block findInst $name] getMaster] getName]"
  }
  close $out
  puts "swap: [dict size $::original] cells swapped"
}
