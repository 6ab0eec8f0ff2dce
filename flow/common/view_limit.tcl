# Input slew limit of a timing view
#
# write_timing_model gives each input pin's setup and hold as scalars, taken at
# the slew that the level's own SDC drives into the pin (a BUFx4). The arcs hold
# only near that slew. In R15 the top drove tile 7's scan inputs at 250 to
# 410 ps and its scan_en at 1.1 ns, because no limit in the view asked for
# better; the top's sign-off read the scalars and passed while flat timing,
# with the cells inside the tile, missed setup by 42.3 ps at SS.
#
# limit_view_input_slew adds a max_transition to every input pin of a Liberty
# view, so that repair at the next level up keeps the slew at the pins within
# it and the sign-off's slew check reads it there. The limit is 100 ps, above
# the 84.6 ps that a tile's own reset output gives at its neighbour's pin
# (R15, SS), which no repair of the top can change; with the top's 20% slew
# margin its repair aims at 80 ps.

set ::view_input_max_transition 100

proc limit_view_input_slew {lib} {
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set previous ""
  set count 0
  foreach line $lines {
    lappend out $line
    if {[string match {*pin(*} $previous] && [string trim $line] eq "direction : input;"} {
      lappend out "      max_transition : $::view_input_max_transition;"
      incr count
    }
    set previous $line
  }
  if {$count == 0} {
    error "limit_view_input_slew: no input pin found in $lib"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "limit_view_input_slew: $count input pins of $lib limited to $::view_input_max_transition ps"
}
