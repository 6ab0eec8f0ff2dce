# Placement checks for CI
#
# CHECK_ODB: placed or globally placed database
# CHECK_SDC: one mode's SDC
# CHECK_OPEN_GATES: 1 where the SDC holds the clock gates' test pins at 1 (scan shift)

source flow/common/platform.tcl
read_stage $::env(CHECK_ODB)
set failures {}

# Read the SDC and treat every warning as an error, so that a name matching
# nothing fails.
sta::redirect_string_begin
set code [catch {read_sdc $::env(CHECK_SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$code} {
    lappend failures "$::env(CHECK_SDC) does not read: $message"
}
foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "$::env(CHECK_SDC): $line"
    }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. Hold the test pins at 0 here, so
# that the gated clocks reach their registers as they do in sign-off.
if {[info exists ::env(CHECK_OPEN_GATES)] && $::env(CHECK_OPEN_GATES)} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    puts "ci: [llength $gates] clock gates opened"
}

# unconstrained endpoints, ports without delay, loops
puts "ci: check_setup"
sta::redirect_string_begin
set clean [check_setup -verbose]
set text [sta::redirect_string_end]
puts -nonewline $text
if {!$clean} {
    foreach line [split [string trim $text] "\n"] {
        if {[string match Warning* $line]} {
            lappend failures "check_setup: $line"
        }
    }
}

# macros inside the core, placed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro [$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] < [$second getId] && [[$first getBBox] overlaps [$second getBBox]]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "ci: [llength $macros] macros checked"

# every supply pin on a supply net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 5} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
puts "ci: $open unconnected supply pins"
# Check the grid alone, because cells sit off their rows until legalization.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# verdict
foreach failure $failures {
    puts "ci: FAIL $failure"
}
if {[llength $failures]} {
    puts "ci: [llength $failures] failures on $::env(CHECK_ODB) with $::env(CHECK_SDC)"
    exit 1
}
puts "ci: pass on $::env(CHECK_ODB) with $::env(CHECK_SDC)"
