# Timing ECO on a routed level
#
# The level's script reads the routed stage and sets stage_out, spef (from
# flow/common/extract.tcl), top_layer and sdc, then sources this file.

set ::clock_tree_built 1
read_sdc $sdc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports [file dirname $stage_out]/reports

# Time on extracted parasitics, as sign-off does
foreach corner $::corners {
  read_spef -corner $corner $spef
}
proc timing_line {label} {
  return [format "%s: setup at SS %.1f ps (TNS %.1f), hold at FF %.1f ps, at SS %.1f ps" $label \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
    [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]
}
set before_line [timing_line "before"]
puts "eco: $before_line"

# Record every net's pins and their places, to find the nets that the
# repairs touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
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
set before [net_pins]

# Repair slew with a margin, then setup and hold, on the routed parasitics
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
# Keep the repeaters that slew repair placed: in T11 setup repair at global
# route removed five of them from tile 7's scan input, which left one wire of
# 370 um and 113 ps at the tile pin after the ECO.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
# Free the HB delay cells for hold repair only. The platform bars every *xp*
# size, but an HB cell gives a buffer's hold delay in about half the cells.
# Freed before slew repair, they served it as repeaters: the trial T9 put an
# HB1 on tile 7's corridor scan input, 235 ps of slew and 64 ps of setup lost.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Rip up the wires of every net whose pins changed or moved
set after [net_pins]
set ripped 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr ripped
  }
}
puts "eco: $ripped nets ripped up"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Count the signal nets without wires. The incremental global route also
# drops the wires of nets whose driver was only resized.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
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
puts "eco: $unrouted nets to route again"

# Route only when a net lost its wires, because the router starts over on a
# database that needs nothing (389,469 markers in its first pass on one).
if {$unrouted > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Write the database before extraction, which drops the router's patches
write_db $stage_out

# Time the result on fresh parasitics
extract_stage [file rootname $stage_out].spef
set after_line [timing_line "after"]
puts "eco: $after_line"
set summary [open $reports/eco_summary.txt w]
puts $summary $before_line
puts $summary "$ripped nets ripped up, $unrouted routed again"
puts $summary $after_line
close $summary
