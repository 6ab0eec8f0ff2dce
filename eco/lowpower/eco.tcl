# Tile timing ECO, second round

# The first round's repairs, once routed, left setup short on a few lane
# paths, so the same ECO runs again on its database and its extraction.
source flow/common/platform.tcl
read_stage $::env(TILE_BUILD)/5_3_eco.odb

# Give the hold cells between each scan input and its first register their
# LVT twins. Hold repair took RVT cells there, which cost 230 ps at SS and
# left the top 3.6 ps short from its scan port to the far tile. A twin keeps
# every pin shape, so no wire changes.
set block [ord::get_db_block]
set relaxed 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(HB[0-9]xp67_ASAP7_75t)_R$} $master -> base]} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster ${base}_L]
            incr relaxed
            set next [[$inst findITerm Y] getNet]
        }
        set net $next
    }
}
puts "eco: $relaxed hold cells on scan inputs made LVT"

# Split each clock leaf whose registers see more than LP_LEAF_SLEW ps of
# clock slew at SS on the routed parasitics. The tree step sizes the leaves
# on estimated wires; in the first build with the synthesis buffers removed
# (E33), one BUFx8 leaf's 25 registers spread over 47 um, and its farthest
# register saw 76.5 ps at SS and 64.1 ps at TT against the 60 ps limit.
# The registers of the far group (two-means on their places, seeded with the
# farthest register and the leaf) move to a new BUFx4 at their centroid,
# driven from the leaf's own input net, so they stay one buffer deep. The
# edits run in an incremental global route of their own, so that the new and
# changed nets get guides; the ECO below then routes them with its own nets
# and repairs the timing that they move.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
foreach corner $::corners {
  read_spef -corner $corner $::env(TILE_BUILD)/5_3_eco.spef
}
proc leaf_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc iterm_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_limit $::env(LP_LEAF_SLEW)
set split_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set worst 0
  foreach iterm [leaf_sinks $inst] {
    set worst [expr {max($worst, [iterm_slew $iterm])}]
  }
  if {$worst > $leaf_limit} {
    lappend split_leaves [list $inst $worst]
  }
}
set split_nets {}
if {[llength $split_leaves] > 0} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
  global_route -start_incremental
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach item $split_leaves {
    lassign $item inst worst
    set name [$inst getName]
    set box [$inst getBBox]
    set leaf_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sinks [leaf_sinks $inst]
    # seed the far group with the farthest register from the leaf
    set far_xy $leaf_xy
    set far_d -1
    foreach iterm $sinks {
      lassign [iterm_xy $iterm] x y
      set d [expr {abs($x - [lindex $leaf_xy 0]) + abs($y - [lindex $leaf_xy 1])}]
      if {$d > $far_d} {
        set far_d $d
        set far_xy [list $x $y]
      }
    }
    set near_xy $leaf_xy
    for {set round 0} {$round < 20} {incr round} {
      set far {}
      set near {}
      foreach iterm $sinks {
        lassign [iterm_xy $iterm] x y
        set dn [expr {abs($x - [lindex $near_xy 0]) + abs($y - [lindex $near_xy 1])}]
        set df [expr {abs($x - [lindex $far_xy 0]) + abs($y - [lindex $far_xy 1])}]
        if {$df < $dn} { lappend far $iterm } else { lappend near $iterm }
      }
      foreach group {far near} {
        set sx 0
        set sy 0
        foreach iterm [set $group] {
          lassign [iterm_xy $iterm] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set count [llength [set $group]]
        if {$count > 0} {
          set ${group}_xy [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
      }
    }
    if {[llength $far] == 0 || [llength $near] == 0} {
      error "eco: leaf $name: no far group to split off"
    }
    set input [[$inst findITerm A] getNet]
    set new_inst [odb::dbInst_create $block $buffer ${name}_split]
    set new_net [odb::dbNet_create $block ${name}_split_net]
    $new_net setSigType CLOCK
    [$new_inst findITerm A] connect $input
    [$new_inst findITerm Y] connect $new_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    $new_inst setLocation [expr {int([lindex $far_xy 0])}] [expr {int([lindex $far_xy 1])}]
    $new_inst setPlacementStatus PLACED
    lappend split_nets $input [[$inst findITerm Y] getNet] $new_net
    puts [format "eco: leaf %s split at %.1f ps: %d registers kept, %d moved to %s" \
      $name $worst [llength $near] [llength $far] ${name}_split]
  }
  global_connect
  detailed_placement
  # Rip up the split nets and the nets of every cell that legalization moved
  set rip [dict create]
  foreach net $split_nets {
    dict set rip [$net getName] $net
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq "[$inst getLocation] [$inst getOrient]"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set rip [$net getName] $net
      }
    }
  }
  foreach net [dict values $rip] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $rip] nets ripped up for the split"
  global_route -end_incremental
}
puts "eco: [llength $split_leaves] clock leaves split"
set stage_out $::env(TILE_BUILD)/5_4_eco.odb
set top_layer $::env(TILE_TOP_LAYER)
set sdc $::env(TILE_SDC)
set spef $::env(TILE_BUILD)/5_3_eco.spef
source flow/common/route_access.tcl
source flow/common/eco.tcl
