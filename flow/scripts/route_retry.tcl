# Detailed route, started again in a new process after a pin without an
# access point
#
# A route on a database whose nets kept their wires can stop on a pin
# without an access point (DRT-1231), on a net that the change did not
# touch (run r10). A second detailed_route in the same session then keeps
# the stopped route's violations in its count and never clears them: r32's
# metal ECO route, started again in its session, ended at 2,673 violations
# (the count at which the stopped attempt had ended) on which its passes 4
# to 64 spent no time, and a route in a new session of the database that it
# wrote found no violation in a full pass over the die (run r33). So a stop
# ends the process: the report's name and the pin are added to the file
# that ROUTE_STOPPED_PINS names, and flow/scripts/route_attempts.sh, which
# empties that file first, starts the stage again, up to four attempts,
# counted in ROUTE_ATTEMPT. Each attempt clears the wires of every net of
# the cells whose pins stopped an earlier route to the same report before
# it routes. A pin that stops two attempts stops the stage.
proc clear_cell_nets {block pin} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "the route stopped on $pin, which the database does not know"
  }
  set cleared 0
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc route_with_retries {report last_pass} {
  set block [ord::get_db_block]
  if {![info exists ::env(ROUTE_STOPPED_PINS)] || ![info exists ::env(ROUTE_ATTEMPT)]} {
    error "ROUTE_STOPPED_PINS and ROUTE_ATTEMPT are unset: run the stage with flow/scripts/route_attempts.sh"
  }
  set attempt $::env(ROUTE_ATTEMPT)
  set pins_file $::env(ROUTE_STOPPED_PINS)
  set failed_pins {}
  set channel [open $pins_file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2 && [lindex $line 0] eq $report} {
      lappend failed_pins [lindex $line 1]
    }
  }
  close $channel
  foreach pin $failed_pins {
    set cleared [clear_cell_nets $block $pin]
    step "route attempt $attempt: the cell of $pin, which stopped an earlier attempt, has $cleared nets' wires cleared"
  }
  utl::teeStringBegin
  set status [catch {
    detailed_route -output_drc $report -droute_end_iter $last_pass -drc_report_iter_step 1 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$status} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error "detailed route failed: $message"
  }
  if {[lsearch -exact $failed_pins $pin] >= 0} {
    error "detailed route stopped twice on $pin"
  }
  if {$attempt >= 4} {
    error "detailed route stopped at $pin in its fourth attempt"
  }
  set channel [open $pins_file a]
  puts $channel [list $report $pin]
  close $channel
  step "route attempt $attempt stopped at $pin without an access point; the stage starts again in a new process"
  exit 75
}
