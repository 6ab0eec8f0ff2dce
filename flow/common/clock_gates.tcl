# Clock gate cloning and placement

# Centre of a list of instance terms, in database units
proc terms_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set location [[$iterm getInst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Split terms into groups of at most size, halving along the wider side
proc split_terms {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set location [[$iterm getInst] getLocation]
    lappend xs [lindex $location 0]
    lappend ys [lindex $location 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend first [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend second [lindex $item 1]
  }
  return [concat [split_terms $first $size] [split_terms $second $size]]
}

# Registers and other loads on a clock gate's output
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Give every clock gate with more than size loads clones, each driving one
# group of nearby registers, so that no gated net needs a tree of its own.
proc clone_clock_gates {size} {
  set block [ord::get_db_block]
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set groups [split_terms [gate_loads $gate] $size]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      set gated [odb::dbNet_create $block "${name}_gclk"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $gated
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $gated
      }
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  puts "clock gates: $clones clones"
}

# Move every clock gate to the centre of its loads, for the legalizer to settle
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set loads [gate_loads $gate]
    if {![llength $loads]} {
      continue
    }
    lassign [terms_centre $loads] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts "clock gates: $moved moved to the centre of their registers"
}

# Swap every clock gate to a stronger size
proc strengthen_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]] && [[$gate getMaster] getName] ne $master_name} {
      $gate swapMaster $master
      incr count
    }
  }
  puts "clock gates: $count swapped to $master_name"
}
