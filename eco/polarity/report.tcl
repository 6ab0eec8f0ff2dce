# Timing of a level around the polarity ECO

set level $::env(REPORT_LEVEL)
if {$level eq "top"} {
  source flow/top/views.tcl
} else {
  source flow/common/platform.tcl
}
read_stage $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set out $::env(REPORT_OUT)
extract_stage [file rootname $out].spef
set block [ord::get_db_block]
set lines {}
lappend lines "database $::env(REPORT_ODB)"

# whole level
lappend lines [format "worst setup at SS %.1f ps, TNS %.1f ps; worst hold at FF %.1f ps, at SS %.1f ps" \
  [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]

# worst slack at a set of pins, or n/a where none exists
proc worst_at {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "n/a" : [format %.1f $worst]}]
}

proc pins_of {patterns pin} {
  set pins {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [$inst findITerm $pin] ne "NULL"} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
        break
      }
    }
  }
  return [concat {*}$pins]
}

# Pin slacks are the worst over the session's corners, SS and FF.
proc slack_line {label pins} {
  return "$label: [llength $pins] pins, setup [worst_at $pins slack_max] ps, hold [worst_at $pins slack_min] ps"
}

if {$level eq "tile"} {
  lappend lines [slack_line "lane output registers (D)" [pins_of {dac_code*_reg} D]]
  lappend lines [slack_line "polarity registers (D)" [pins_of {u_bank.polarity_shadow_reg u_bank.polarity_reg g_lane*.first_invert_q_reg g_lane*.second_invert_q_reg} D]]
  lappend lines [slack_line "DAC outputs" [get_ports dac_code*]]
} else {
  lappend lines [slack_line "register file selects and read data (D)" [pins_of {u_regfile.select_*_reg u_regfile.read_data*_reg} D]]
  lappend lines [slack_line "polarity master copy (D)" [pins_of {u_coef_master.polarity_reg u_regfile.select_polarity_reg} D]]
}

# each clock leaf that a new register joined: loads and latest arrival
set handle [open $::env(REPORT_LEAVES)]
set leaves [split [string trim [read $handle]] "\n"]
close $handle
foreach name $leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend lines "leaf $name: not in this database"
    continue
  }
  set arrivals {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  lappend lines [format "leaf %s: %d loads, arrival %.1f to %.1f ps" $name $loads [lindex $arrivals 0] [lindex $arrivals end]]
}

set handle [open $out w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
