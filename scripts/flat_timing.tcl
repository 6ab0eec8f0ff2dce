# Flat timing of one corner

set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set insertion_max [expr {double($::env(FLAT_INSERTION_MAX_PS))}]
set skew_max [expr {double($::env(FLAT_SKEW_MAX_PS))}]
set judge_clock [expr {$::env(FLAT_JUDGE_CLOCK) eq "1"}]
set tiles 8
file mkdir $report_dir
set failures {}
puts "flat_timing $corner: start"

# read cells and SRAMs
suppress_msg 1212
suppress_msg 1111
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}

# Read the tile netlist last, so that its module replaces any empty one that the top declares.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design abancay_dpd
for {set k 0} {$k < $tiles} {incr k} {
  if {[get_property [get_cells u_tile$k] is_hierarchical] != 1} {
    puts "flat_timing $corner: u_tile$k is not linked to the tile netlist"
    exit 2
  }
}
puts "flat_timing $corner: linked [llength [get_cells -hierarchical *]] cells"

# Read the top's parasitics, then the tile's once for every instance.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  for {set k 0} {$k < $tiles} {incr k} {
    read_spef -path u_tile$k $::env(FLAT_TILE_SPEF)
  }
  puts "flat_timing $corner: read $::env(FLAT_TOP_SPEF) and $::env(FLAT_TILE_SPEF) for $tiles tiles"

  # Look for drivers without parasitics that have a load, and stop at 100.
  # Unread outputs of the SRAMs and unused inputs have none, and need none.
  set annotation_file $report_dir/annotation_$corner.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set annotation [read $handle]
  close $handle
  if {![string match "Found *" $annotation]} {
    puts "flat_timing $corner: no parasitic annotation report"
    exit 2
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
      if {[llength $unannotated] == 100} {
        break
      }
    }
  }
  set handle [open $annotation_file a]
  puts $handle "[llength $unannotated] of them drive a load: [lrange $unannotated 0 19]"
  close $handle
  puts "flat_timing $corner: [llength $unannotated] loaded drivers without parasitics (at most 100 counted) [lrange $unannotated 0 3]"
  if {[llength $unannotated]} {
    lappend failures parasitics
  }
} else {
  puts "flat_timing $corner: no parasitics, pin loads only"
}

# read constraints
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
read_sdc $::env(FLAT_SDC)
set propagated [get_property [get_clocks clk] is_propagated]
puts "flat_timing $corner: read $::env(FLAT_SDC), clk [expr {$propagated ? "propagated" : "ideal"}]"

# Time the paths through a list of tile pins at both checks. Each group must
# reach some register, since an empty group means the pins were not found.
set paths_file $report_dir/paths_$corner.txt
close [open $paths_file w]
proc time_group {name pins} {
  global corner paths_file failures groups
  if {![llength $pins]} {
    lappend failures $name
    lappend groups [list $name "" 0 "" 0 0]
    return
  }
  set row [list $name]
  set endpoints 0
  foreach check {max min} {
    set ends [find_timing_paths -through $pins -path_delay $check \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set endpoints [expr {max($endpoints, [llength $ends])}]
    if {![llength $ends]} {
      lappend row "" 0
      continue
    }
    set worst [lindex $ends 0]
    set violations 0
    foreach end $ends {
      if {[get_property $end slack] < 0} {
        incr violations
      }
    }
    lappend row [format %.1f [get_property $worst slack]] $violations
    set handle [open $paths_file a]
    puts $handle "==== $name, [expr {$check eq "max" ? "setup" : "hold"}], $violations endpoints below zero"
    close $handle
    report_checks -through $pins -path_delay $check -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $paths_file
  }
  lappend row $endpoints
  lassign $row label setup setup_violations hold hold_violations
  if {$endpoints == 0 || $setup eq "" || $hold eq "" || $setup_violations || $hold_violations} {
    lappend failures $name
  }
  lappend groups $row
}

# time tile-to-tile and feeder-to-tile paths
set groups {}
for {set k 0} {$k < $tiles} {incr k} {
  set west_inputs [get_pins -quiet -filter "direction == input" u_tile$k/west_*]
  set source [expr {$k == 0 ? "feeder" : "tile[expr {$k - 1}]"}]
  time_group "$source>tile$k" $west_inputs
  set east_inputs [get_pins -quiet u_tile$k/east_next_in*]
  set source [expr {$k == $tiles - 1 ? "tile$k tail" : "tile[expr {$k + 1}]"}]
  time_group "$source>tile$k" $east_inputs
}
puts "flat_timing $corner: timed [llength $groups] groups"

# find the worst slack over all paths
set setup_all [sta::worst_slack -max]
set hold_all [sta::worst_slack -min]
if {$setup_all < 0 || $hold_all < 0} {
  lappend failures all_paths
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/worst_setup_$corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/worst_hold_$corner.txt

# Measure clock arrival at flops. The late arrival of the rising edge counts,
# so derates are included in both insertion and skew.
proc arrivals {clock} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set instance [get_full_name [$pin instance]]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set level [expr {[regexp {^(u_tile\d+)/} $instance -> tile] ? $tile : "top"}]
    dict lappend found $level [get_property $pin arrival_max_rise]
  }
  return $found
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [expr {$high - $low}]]
}

set clock_rows {}
set sram_rows {}
if {$propagated} {
  set core_arrivals [arrivals clk]
  set all_values {}
  foreach level [lsort -dictionary [dict keys $core_arrivals]] {
    lappend clock_rows [list "clk $level" {*}[spread [dict get $core_arrivals $level]]]
    lappend all_values {*}[dict get $core_arrivals $level]
  }
  if {![llength $all_values]} {
    puts "flat_timing $corner: clk reaches no flop"
    exit 2
  }
  lassign [spread $all_values] flops insertion_low insertion skew
  lappend clock_rows [list "clk all" $flops $insertion_low $insertion $skew]
  set register_values [concat {*}[dict values [arrivals reg_clk]]]
  if {[llength $register_values]} {
    lappend clock_rows [list "reg_clk all" {*}[spread $register_values]]
  }

  # list SRAM clock pins for information
  foreach instance [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -quiet [get_full_name $instance]/clk]
    if {[llength $pin]} {
      lappend sram_rows [list [get_full_name $instance] [get_property $pin arrival_max_rise]]
    }
  }
}

# judge insertion and skew
if {!$propagated} {
  set clock_state "not measured, clocks are ideal"
  if {$judge_clock} {
    lappend failures clock_insertion clock_skew
  }
} else {
  set clock_state "measured"
  if {$judge_clock && $insertion > $insertion_max} {
    lappend failures clock_insertion
  }
  if {$judge_clock && $skew > $skew_max} {
    lappend failures clock_skew
  }
}

# print the tables
puts ""
puts [format "%-22s %10s %6s %10s %6s %9s  %s" group "setup ps" "<0" "hold ps" "<0" endpoints result]
foreach row $groups {
  lassign $row name setup setup_violations hold hold_violations endpoints
  set result [expr {$name in $failures ? "FAIL" : "pass"}]
  puts [format "%-22s %10s %6d %10s %6d %9d  %s" $name $setup $setup_violations $hold $hold_violations $endpoints $result]
}
puts [format "%-22s %10.1f %6s %10.1f %6s %9s  %s" "all paths" $setup_all "" $hold_all "" "" \
  [expr {"all_paths" in $failures ? "FAIL" : "pass"}]]
puts ""
puts "clock arrival at flops, late rising edge: $clock_state"
if {$propagated} {
  puts [format "%-22s %7s %10s %10s %10s" clock flops "min ps" "max ps" "skew ps"]
  foreach row $clock_rows {
    puts [format "%-22s %7d %10.1f %10.1f %10.1f" {*}$row]
  }
  foreach row $sram_rows {
    puts [format "%-40s SRAM clock %10.1f ps" {*}$row]
  }
}
if {$judge_clock && $propagated} {
  puts [format "insertion %.1f ps against %.1f, skew %.1f ps against %.1f" $insertion $insertion_max $skew $skew_max]
}

# write the figures
set toml [open $report_dir/flat_$corner.toml w]
puts $toml "# Written by scripts/flat_timing.tcl"
puts $toml "corner = \"$corner\""
puts $toml "parasitics = \"[expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : "spef"}]\""
puts $toml "clock = \"[expr {$propagated ? "propagated" : "ideal"}]\""
puts $toml "failures = \[[join [lmap name $failures {format {"%s"} $name}] {, }]\]"
puts $toml [format "setup_all_ps = %.1f" $setup_all]
puts $toml [format "hold_all_ps = %.1f" $hold_all]
if {$propagated} {
  puts $toml [format "insertion_ps = %.1f" $insertion]
  puts $toml [format "insertion_min_ps = %.1f" $insertion_low]
  puts $toml [format "skew_ps = %.1f" $skew]
  puts $toml "flops = $flops"
}
foreach row $groups {
  lassign $row name setup setup_violations hold hold_violations endpoints
  puts $toml ""
  puts $toml "\[\[group\]\]"
  puts $toml "name = \"$name\""
  if {$setup ne ""} {
    puts $toml "setup_ps = $setup"
  }
  if {$hold ne ""} {
    puts $toml "hold_ps = $hold"
  }
  puts $toml "setup_violations = $setup_violations"
  puts $toml "hold_violations = $hold_violations"
  puts $toml "endpoints = $endpoints"
}
foreach row $clock_rows {
  lassign $row name count low high width
  puts $toml ""
  puts $toml "\[\[arrival\]\]"
  puts $toml "name = \"$name\""
  puts $toml "flops = $count"
  puts $toml [format "min_ps = %.1f\nmax_ps = %.1f\nskew_ps = %.1f" $low $high $width]
}
close $toml
puts "flat_timing $corner: wrote $report_dir/flat_$corner.toml"

if {[llength $failures]} {
  puts "flat_timing $corner: FAIL [join $failures {, }]"
  exit 1
}
puts "flat_timing $corner: pass"
exit 0
