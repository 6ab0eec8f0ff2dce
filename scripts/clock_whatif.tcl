# What-if of smaller clock leaves and RVT clock cells on a tile's sign-off run
# (run E17). scripts/clock_whatif.sh puts the sign-off run's own TT session
# in front of this body, so that the power and the clock pins are those of
# that run: its netlist, its TT parasitics, its constraints and its workload
# activity. Cells are replaced in the timer only; nothing is placed, routed
# or written, so every figure is an estimate on the old wires.

if {$::so::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(WHATIF_ACTIVITY)

# power, the worst slew at a register's clock pin and the spread of the
# clock's arrival at those pins, all at TT
proc measure {label} {
  set p [sta::design_power [sta::cmd_scene]]
  set worst 0; set amin 1e9; set amax -1e9; set n 0
  foreach pin [all_registers -clock_pins] {
    foreach rf {rise fall} {
      set s [get_property $pin slew_max_$rf]
      if {$s > $worst} { set worst $s }
    }
    set a [get_property $pin arrival_max_rise]
    if {$a < $amin} { set amin $a }
    if {$a > $amax} { set amax $a }
    incr n
  }
  puts [format "WHATIF %-26s power %.4f mW (internal %.4f, switching %.4f), clock-pin slew at most %.1f ps, arrival %.1f to %.1f ps over %d clock pins" \
    $label [expr {[lindex $p 3]*1e3}] [expr {[lindex $p 0]*1e3}] [expr {[lindex $p 1]*1e3}] \
    [expr {$worst*1e3}] [expr {$amin*1e3}] [expr {$amax*1e3}] $n]
}

# worst slew at the input pins that a cell drives
proc sink_slew {inst} {
  set worst 0
  foreach opin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $opin] -filter "direction == input"] {
      foreach rf {rise fall} {
        set s [get_property $pin slew_max_$rf]
        if {$s > $worst} { set worst $s }
      }
    }
  }
  return [expr {$worst*1e3}]
}

measure start
set leaves [get_cells clkbuf_leaf*]
if {[llength $leaves] == 0} { error "no clock leaf (clkbuf_leaf*) in the netlist" }

# every leaf at one smaller drive
set ladder {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
foreach twin [lrange $ladder 0 2] {
  foreach inst $leaves { replace_cell $inst $twin }
  measure "all leaves [lindex [split $twin _] 0]"
}

# each leaf at the smallest drive whose sinks stay within the limit
set limit $::env(WHATIF_SLEW_PS)
set count [dict create]
foreach inst $leaves {
  foreach twin $ladder {
    replace_cell $inst $twin
    if {[sink_slew $inst] <= $limit} break
  }
  dict incr count [lindex [split $twin _] 0]
}
puts "WHATIF leaves chosen within $limit ps: $count"
measure "leaves within $limit ps"

# then the clock gates and the trunk in RVT at the same drive
set n 0
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_L$} $ref -> base]
      || ([regexp {^(BUFx12f|BUFx16f)_ASAP7_75t_L$} $ref -> base] && [string match clkbuf* [get_full_name $inst]])} {
    replace_cell $inst ${base}_ASAP7_75t_R
    incr n
  }
}
puts "WHATIF clock gates and trunk buffers in RVT: $n"
measure "and gates, trunk in RVT"
puts "WHATIF done"
