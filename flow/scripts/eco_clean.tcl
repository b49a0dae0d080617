# Route the nets of the ECO route's last violations again, to the router's end

source flow/scripts/load_corners.tcl
source flow/scripts/route_retry.tcl
load_checkpoint $::env(BUILD_DIR)/5_4_eco_route.odb
load_propagated_constraints
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# A threshold-voltage ECO (ECO_ROUTE none) changed no wire: nothing to route.
if {$::env(ECO_ROUTE) eq "none"} {
  step "ECO_ROUTE none: no net to route, 5_4_eco_route.odb written as 5_5_eco_clean.odb"
  write_db $::env(BUILD_DIR)/5_5_eco_clean.odb
  exit
}

proc count_violations {file} {
  if {![file exists $file]} {
    error "the router wrote no violation report $file"
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Clear the nets of the violations left
# The report names each violation's nets as "net:NAME" among its sources.
# Supply nets keep their special wires. The router then routes these nets
# afresh in its first pass and repairs what is left in the passes after it.
# The database is the one that the ECO route wrote, with the same cells, so
# that the router's pin access here is computed on the same placement.
set report $report_dir/eco_route_drc.rpt
set left [count_violations $report]
set channel [open $report]
set names {}
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
}
close $channel
set cleared 0
foreach name $names {
  set net "NULL"
  foreach candidate [list $name [string map {\\/ /} $name] [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} break
  }
  if {$net eq "NULL"} {
    error "violation report names net $name, which the database does not know"
  }
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
step "ECO clean: $left violations left by the ECO route, [llength $names] nets named, $cleared wires cleared"

# Route to the end
# With no violation left there is nothing to route.
if {$left > 0} {
  route_with_retries $report_dir/eco_clean_drc.rpt 64
  set left [count_violations $report_dir/eco_clean_drc.rpt]
}
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO clean route"
}
step "ECO clean: $left violations left at the router's end"
global_connect
write_db $::env(BUILD_DIR)/5_5_eco_clean.odb
