# Detailed routing of the ECO stage's cleared nets

source flow/scripts/load_corners.tcl
source flow/scripts/route_retry.tcl
source flow/scripts/routed_constraints.tcl
load_checkpoint $::env(BUILD_DIR)/5_3_eco_placed.odb
load_routed_constraints $::env(BUILD_DIR)/5_2_route.spef
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# Threshold-voltage ECO (ECO_ROUTE none): hold swaps, no routing
# The ECO stage changed no wire, so nothing is routed here. The stage swaps
# cells on the failing hold paths to slower flavours instead, with no
# routing layers set: with them, the global router follows each swap and
# takes the swapped cells' wires (seen in the ECO stage).
proc nets_without_wire {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
if {$::env(ECO_ROUTE) eq "none"} {
  set open_before [nets_without_wire $block]
  source flow/scripts/eco_vt_hold.tcl
  if {[nets_without_wire $block] != $open_before} {
    error "the hold swaps left nets without a wire"
  }
  set channel [open $report_dir/eco_vt_hold_swaps.txt w]
  puts $channel "# instance from to (threshold-voltage ECO, hold swaps)"
  foreach swap $vt_swaps {
    puts $channel [join $swap " "]
  }
  close $channel
  report_stage eco_vt_hold
  write_db $::env(BUILD_DIR)/5_4_eco_route.odb
  exit
}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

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
# The stage runs the router to its pass ECO_DRT_ITERS and writes its
# database with what violations are left, which the clean stage then takes.
# The router writes its violations after every pass, so that a route
# stopped before its end still shows where its last violations lie.
route_with_retries $report_dir/eco_route_drc.rpt $::env(ECO_DRT_ITERS)
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO route"
}
step "ECO route: [count_violations $report_dir/eco_route_drc.rpt] violations left after pass $::env(ECO_DRT_ITERS)"
write_db $::env(BUILD_DIR)/5_4_eco_route.odb
