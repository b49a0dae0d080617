# Detailed routing of the ECO stage's cleared nets, for a fixed number of passes

source flow/scripts/load_corners.tcl
load_checkpoint $::env(BUILD_DIR)/5_3_eco_placed.odb
load_propagated_constraints
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# Count the violations in a report of the router
proc count_violations {file} {
  if {![file exists $file]} {
    error "the router wrote no violation report $file"
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Route
# The stage stops after the router's pass ECO_DRT_ITERS (passes count from
# 0, so 7 gives eight passes) and writes its database with
# the violations still left, so that a route longer than a working session
# is kept; the next stage (eco_clean.tcl) routes the nets of those
# violations again and runs the router to its end. In r11 the full route of
# this stage fell from 79 to 68 violations over its passes 7 to 10, at 36 to
# 48 minutes a pass on about one core.
# The router writes its violations after every pass, so that a route
# stopped before its end still shows where its last violations lie.
# Should the router stop on a pin without an access point (DRT-1231), that
# pin's net and the nets of its cell lose their wires too and the route runs
# again, up to three times; a pin seen twice stops the stage. Each attempt
# starts again from the first pass. In r10 the incremental route
# (ECO_ROUTE = touched) stopped so three times, in its third pass, on pins
# of nets that the repair had not touched.
set failed_pins {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  utl::teeStringBegin
  set status [catch {
    detailed_route -output_drc $report_dir/eco_route_drc.rpt \
      -droute_end_iter $::env(ECO_DRT_ITERS) -drc_report_iter_step 1 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$status} break
  if {![regexp {Pin (\S+) does not have access point} $output -> pin] || $attempt == 4} {
    error "detailed route failed: $message"
  }
  if {[lsearch -exact $failed_pins $pin] >= 0} {
    error "detailed route failed twice on $pin"
  }
  lappend failed_pins $pin
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "detailed route failed on $pin, which the database does not know"
  }
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  step "attempt $attempt stopped at $pin without an access point; its cell's nets cleared"
}
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO route"
}
step "ECO route: [count_violations $report_dir/eco_route_drc.rpt] violations left after pass $::env(ECO_DRT_ITERS)"
write_db $::env(BUILD_DIR)/5_4_eco_route.odb
