# Release 1.3 tile: remove the synthesis buffers between cells before placement
#
# Synthesis leaves about 2,100 buffers in the four-sum tile. Timing-driven
# global placement's repair then buffers the same nets again, and took the
# tile from 2,113 synthesis buffers to 3,471 (power recovery plan, release 1.3
# section, area attempts). Removing them all first (E28) joined both scan
# outputs on one tie net, so this step keeps every buffer whose input or
# output net reaches a port, and removes only those between two cells.
#
# Stops with an error, rather than writing a database, where the step finds no
# such buffer (remove_buffers with no name strips every buffer), or where the
# count of buffers after it is not the count before less the names given.

source flow/common/platform.tcl
read_stage $::env(STAGE_IN)
set block [ord::get_db_block]

proc count_buffers {block} {
    set n 0
    foreach inst [$block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} { incr n }
    }
    return $n
}

proc port_net {net} {
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] > 0}]
}

set before [count_buffers $block]
set names {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[port_net [[$inst findITerm Y] getNet]]} continue
    if {[port_net [[$inst findITerm A] getNet]]} continue
    lappend names [$inst getName]
}
if {[llength $names] == 0} {
    error "unbuffer: no buffer between cells found, nothing removed"
}
remove_buffers {*}$names
set after [count_buffers $block]
puts [format "unbuffer: %d buffers, %d between cells removed, %d kept" \
    $before [llength $names] $after]
if {$after != $before - [llength $names]} {
    error "unbuffer: expected [expr {$before - [llength $names]}] buffers after removal, found $after"
}
write_db $::env(STAGE_OUT)
