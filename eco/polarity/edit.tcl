# Netlist and placement edits on a routed database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added_cells {}
set added_nets {}
set changed_nets {}
set clock_leaves {}

# index instances by their names without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc inst_named {name} {
  if {![dict exists $::instances $name]} {
    error "eco: no instance $name"
  }
  return [dict get $::instances $name]
}

proc pin_of {name pin} {
  set iterm [[inst_named $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  return $iterm
}

proc net_of {name pin} {
  set net [[pin_of $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is on no net"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean place of some instances, in database units
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc mark_changed {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend ::added_nets $net
  return $net
}

# Add a cell near a place; detailed placement legalizes it later.
proc add_cell {master_name name place} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  lassign $place x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  dict set ::instances [string map {\\ {}} $name] $inst
  return $inst
}

# Connect or disconnect a pin, lifting dont_touch from its cell and net for
# the edit alone
proc attach {iterm net} {
  set inst [$iterm getInst]
  set inst_flag [$inst isDoNotTouch]
  set net_flag [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $inst_flag
  $net setDoNotTouch $net_flag
}

proc detach {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set inst_flag [$inst isDoNotTouch]
  set net_flag [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $inst_flag
  $net setDoNotTouch $net_flag
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  attach $iterm $net
  mark_changed $net
}

# Add a gate whose inputs are the given nets and whose output is a new net.
proc add_gate {master name place inputs} {
  set inst [add_cell $master $name $place]
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set out [new_net ${name}_y]
  hook $inst Y $out
  return $out
}

# Nets of a signal through its buffer and inverter tree, each with its
# polarity against the root and its driver's place.
proc signal_tree {root} {
  set found [list [list $root 0 [net_driver_place $root]]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend found [list $out $flip [center $inst]]
      lappend queue [list $out $flip]
    }
  }
  return $found
}

proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

# Net of a tree nearest a place with the wanted polarity against the root;
# an inverter is added when the tree has none of that polarity.
proc tap {tree inverted place name} {
  lassign $place x y
  set best ""
  set best_distance 0
  set other ""
  set other_distance 0
  foreach item $tree {
    lassign $item net flip driver
    lassign $driver dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$flip == $inverted} {
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    } elseif {$other eq "" || $distance < $other_distance} {
      set other $net
      set other_distance $distance
    }
  }
  if {$best ne ""} {
    mark_changed $best
    return $best
  }
  mark_changed $other
  return [add_gate INVx1_ASAP7_75t_L $name $place [list A $other]]
}

# Put a new gate between a pin and the net that drives it: the pin moves to
# the gate's output, and the old net feeds the gate's pin `through`.
proc cut_in {name pin master gate_name through others} {
  set iterm [pin_of $name $pin]
  set old [$iterm getNet]
  detach $iterm
  mark_changed $old
  set place [center [$iterm getInst]]
  set out [add_gate $master $gate_name $place [concat [list $through $old] $others]]
  attach $iterm $out
  return $out
}

# Scan chains, traced back from each scan output through the SI pins. A
# chain is a list of flops from scan input to scan output.
proc trace_chains {} {
  set chains [dict create]
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set flops {}
    set net [$bterm getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set si [$inst findITerm SI]
      if {$si ne "NULL"} {
        set flops [linsert $flops 0 $inst]
        set net [$si getNet]
      } elseif {[$inst findITerm A] ne "NULL"} {
        set net [[$inst findITerm A] getNet]
      } else {
        # a hardened block's scan output: the top's part of this chain ends here
        break
      }
      if {$net eq "NULL"} {
        error "eco: scan chain $index is open at [$inst getName]"
      }
    }
    dict set chains $index $flops
  }
  return $chains
}

# Insert a new flop into the nearest link of the allowed chains whose QN
# drives the next flop's SI straight.
proc stitch {flop chains allowed} {
  lassign [center $flop] x y
  set best ""
  set best_cost 0
  dict for {index flops} $chains {
    if {[lsearch -exact $allowed $index] < 0} {
      continue
    }
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set from [lindex $flops [expr {$i - 1}]]
      set to [lindex $flops $i]
      set net [[$to findITerm SI] getNet]
      if {[[$from findITerm QN] getNet] ne $net} {
        continue
      }
      lassign [center $from] fx fy
      lassign [center $to] tx ty
      set cost [expr {abs($fx - $x) + abs($fy - $y) + abs($x - $tx) + abs($y - $ty) - abs($fx - $tx) - abs($fy - $ty)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $i $from $to $net]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan link for [$flop getName]"
  }
  lassign $best index position from to net
  set si [$to findITerm SI]
  detach $si
  set name [$flop getName]
  hook $flop SI [add_gate BUFx2_ASAP7_75t_L ${name}_scan_buffer [center $flop] [list A $net]]
  set link [[$flop findITerm QN] getNet]
  if {$link eq "NULL"} {
    set link [new_net ${name}_scan]
    hook $flop QN $link
  }
  attach $si $link
  mark_changed $link
  puts "eco: [$flop getName] joins chain $index between [$from getName] and [$to getName]"
  dict set chains $index [linsert [dict get $chains $index] $position $flop]
  return $chains
}

# Write the chain report in the flow's form
proc write_chains {chains path} {
  set handle [open $path w]
  dict for {index flops} $chains {
    if {![llength $flops]} {
      continue
    }
    puts $handle "chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  }
  close $handle
}

# Keep the start's cells and nets from every repair: only new cells and
# new or changed nets may be sized or buffered.
proc freeze_start {} {
  set ::start_dont_touch_insts {}
  foreach inst [$::block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend ::start_dont_touch_insts $inst
    }
    $inst setDoNotTouch 1
  }
  set ::start_dont_touch_nets {}
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch]} {
      lappend ::start_dont_touch_nets $net
    }
    $net setDoNotTouch 1
  }
}

proc release_start {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst $::start_dont_touch_insts {
    $inst setDoNotTouch 1
  }
  foreach net $::start_dont_touch_nets {
    $net setDoNotTouch 1
  }
}

# Remove the fill, recording it so that it can be put back where no new cell stands
proc lift_fill {} {
  set ::fill {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend ::fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "eco: [llength $::fill] fill cells lifted"
}

# names of the start's cells, fill aside
proc record_start {} {
  set ::start_names [dict create]
  foreach inst [$::block getInsts] {
    dict set ::start_names [$inst getName] 1
  }
}

proc is_start {inst} {
  return [dict exists $::start_names [$inst getName]]
}

proc restore_fill {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![is_start $inst]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set restored 0
  foreach item $::fill {
    lassign $item name master_name location orient
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x y
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: $restored of [llength $::fill] fill cells put back in place"
}

# Legalize the new cells with every start cell held in place
proc place_added {} {
  set held {}
  set free 0
  foreach inst [$::block getInsts] {
    if {![is_start $inst]} {
      incr free
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $free new cells legalized, [llength $held] start cells held"
}

# Clock net of the nearest start register whose name matches a pattern
proc leaf_near {place pattern} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![is_start $inst] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set net [[$best findITerm CLK] getNet]
  mark_changed $net
  lappend ::clock_leaves $net
  return $net
}

proc write_leaves {path} {
  set handle [open $path w]
  foreach net [lsort -unique $::clock_leaves] {
    puts $handle [$net getName]
  }
  close $handle
}
