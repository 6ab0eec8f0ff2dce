# Power estimate of a placed or clocked tile
#
# POWER_ODB: stage database; POWER_ACTIVITY: a sign-off run's activity.tcl of
# the same netlist; POWER_SDC: constraints; POWER_CLOCKED: 1 once the tree is
# built. Wires are the placement estimate, so every figure is an estimate.

set ::env(FLOW_CORNERS) tt
source flow/common/platform.tcl
read_stage $::env(POWER_ODB)

# constrain at TT
if {$::env(POWER_CLOCKED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
estimate_parasitics -placement

# annotate the workload
namespace eval ::so {}
foreach file [list $::env(POWER_ACTIVITY)] {
    if {![file exists $file]} {
        error "placed_power: no activity file $file"
    }
    source $file
}

# count the pins left to propagated activity
set annotated 0
set propagated 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
    }
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    } else {
        incr propagated
    }
}

# report by group and in total
set power [sta::design_power [sta::cmd_scene]]
puts [format "placed_power: %s: %.3f mW (internal %.3f, switching %.3f, leakage %.4f), %d pins annotated, %d propagated" \
    $::env(POWER_ODB) [expr {[lindex $power 3] * 1e3}] [expr {[lindex $power 0] * 1e3}] \
    [expr {[lindex $power 1] * 1e3}] [expr {[lindex $power 2] * 1e3}] $annotated $propagated]
report_power
