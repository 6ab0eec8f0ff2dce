# Timing lines and routing of a swap ECO

proc timing_line {label} {
  puts [format "swap: %s: setup at SS %.1f ps (TNS %.1f), hold at FF %.1f ps, at SS %.1f ps" $label \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
    [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A swap between threshold flavours keeps every pin shape, so only a change
# of drive moves pins.
proc same_shapes {first second} {
  regsub {_ASAP7_75t_(L|R|SL)$} $first {} first
  regsub {_ASAP7_75t_(L|R|SL)$} $second {} second
  return [expr {$first eq $second}]
}

proc resized_nets {before} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [same_shapes [dict get $before $name] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Route the whole level again on its placement, as the flow routed it. With
# half the nets torn up, the router's incremental mode broke the wires of
# nets it had not been given (E14), so every wire goes.
proc route_all {reports} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "swap: wires of $count nets destroyed"
  set_global_routing_layer_adjustment M2-$::env(TILE_TOP_LAYER) $::env(TILE_ROUTE_ADJUSTMENT)
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt -verbose
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Route again the nets of the few cells that a later restore resized; every
# other wire stays. Returns the number of nets.
proc reroute_resized {before reports} {
  set nets [resized_nets $before]
  puts "swap: [dict size $nets] nets of resized cells to route again"
  if {[dict size $nets] == 0} {
    return 0
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_restore.rpt
  detailed_route -output_drc $reports/eco_drc_restore.rpt -droute_end_iter 64 -verbose 1
  return [dict size $nets]
}
