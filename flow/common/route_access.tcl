# Detailed routing that survives pins without access

# The router can stop on a pin that it finds no access to (DRT-1231), on a
# net that no repair touched. Wrap it, so that the ECO rips up every net of
# that pin's cell and routes again, up to four times. The pins are read from
# the router's own messages, which a tee keeps, since the log file is not
# yet flushed when the router stops (E37).
rename detailed_route route_once
proc detailed_route {args} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_once {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set cells {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      lappend cells [regsub {/[^/]*$} $pin {}]
    }
    if {![llength $cells]} {
      error $message
    }
    set block [ord::get_db_block]
    set ripped 0
    foreach name [lsort -unique $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr ripped
        }
      }
    }
    puts "eco: attempt $attempt stopped on a pin without access, $ripped nets of [llength [lsort -unique $cells]] cells ripped up"
  }
  error "eco: detailed routing stopped four times"
}
