# Synthesis for ASAP7
#
# SYNTH_TOP: top module of the level
# SYNTH_RTL: SystemVerilog files, package first
# SYNTH_BLACKBOX: modules read as black boxes (hardened blocks, macros), may be empty
# SYNTH_PERIOD_PS: clock period that ABC maps for
# SYNTH_LIB: Liberty files for mapping (slow corner, one flavour)
# SYNTH_FLAVOUR: suffix of that flavour's cell names (L unless set)
# SYNTH_CELL_LIB: further Liberty read only for instantiated cells, may be unset
# SYNTH_NETLIST: netlist written
# SYNTH_REPORTS: folder for stat.txt, cells.txt and check.txt
# DONT_USE: cells that are never mapped

yosys -import

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
set period $::env(SYNTH_PERIOD_PS)
set flavour [expr {[info exists ::env(SYNTH_FLAVOUR)] ? $::env(SYNTH_FLAVOUR) : "L"}]
set cell_libs [expr {[info exists ::env(SYNTH_CELL_LIB)] ? $::env(SYNTH_CELL_LIB) : ""}]
file mkdir $reports

set liberty_args {}
foreach lib $::env(SYNTH_LIB) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $::env(DONT_USE) SDF* ICG*] {
    lappend dont_use_args -dont_use $cell
}

# read kit cells as black boxes so that instantiated clock gates resolve
foreach lib [concat $::env(SYNTH_LIB) $cell_libs] {
    read_liberty -lib -ignore_miss_func $lib
}

# read RTL
set slang_args [list --top $top --ignore-assertions]
foreach module [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# Keep every register's own wire through flattening, because otherwise the
# optimizer names a flop after the alphabetically first alias of its output.
setattr -set keep 1 {t:$*dff*} {%co:+[Q]} w:* %i

# Flatten the level and skip the generic ABC pass. Adders are left to ABC, since
# the kit's FAx1 and HAxp5 make slow trees at this clock.
synth -top $top -flatten -noabc
opt -purge

# name each flop after its register, then release the wires
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
setattr -unset keep w:*
opt_clean -purge

# map flops to DFFHQNx1
dfflibmap -liberty [lindex $::env(SYNTH_LIB) end] {*}$dont_use_args
opt

# map logic for delay at the clock period
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_$flavour"
# about four BUFx2 inputs on every net
puts $handle "set_load 3.9"
close $handle
abc -D $period -constr $constraints {*}$liberty_args {*}$dont_use_args

# clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flavour H -locell TIELOx1_ASAP7_75t_$flavour L
insbuf -buf BUFx2_ASAP7_75t_$flavour A Y
opt_clean -purge

# check and write
tee -o [file join $reports check.txt] check -mapped -assert
tee -q -o [file join $reports stat.txt] stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)

# count cells
proc count {selection} {
    set names [string trim [tee -q -s result.string select -list $selection]]
    return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set handle [open [file join $reports cells.txt] w]
puts $handle "top $top"
puts $handle "cells [count $top/c:*]"
puts $handle "flops [count $top/t:DFF*]"
puts $handle "clock_gates [count $top/t:ICG*]"
puts $handle "buffers [count $top/t:BUF*]"
puts $handle "ties [count $top/t:TIE*]"
close $handle
puts [exec cat [file join $reports cells.txt]]
