# Global routing and repair

source flow/scripts/load_corners.tcl
load_checkpoint $::env(BUILD_DIR)/4_cts.odb
load_propagated_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
foreach {layer fraction} $::env(LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $fraction
}
set report_dir $::env(REPORT_DIR)

# Route
# Overflow left after the congestion iterations stops the stage, and the
# congestion report then shows where.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -global_routing
report_stage grt_initial

# Close an incremental route
# A few gcells can stay over capacity after the incremental passes. Up to
# GRT_OVERFLOW_LIMIT of them are left to the detailed router, which spreads a
# track or two over the neighbours. Routing the whole design again instead
# moved the wires under the repairs and cost 122 ps of setup (run r6). Above
# the limit the whole design is routed again, and the caller repairs once more.
proc end_incremental {name} {
  set report $::env(REPORT_DIR)/congestion_$name.rpt
  file delete -force $report $::env(REPORT_DIR)/congestion.rpt
  set overflow 0
  if {[catch {global_route -end_incremental -allow_congestion -congestion_report_file $report} message]} {
    step "$name: incremental route stopped: $message"
    set overflow 1000000
  }
  set reports [glob -nocomplain $report $::env(REPORT_DIR)/congestion.rpt]
  foreach file $reports {
    set channel [open $file]
    set overflow [expr {$overflow + [regexp -all {violation type} [read $channel]]}]
    close $channel
  }
  if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
    step "$name: $overflow gcells over capacity after the incremental route, routing the whole design again"
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
    return 1
  }
  step "$name: $overflow gcells over capacity after the incremental route, left to the detailed router"
  return 0
}

# Repair on the routed estimate
# The incremental route follows every net that the repairs change.
proc repair_round {name} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {$name eq "repair_design"} {
    # The case on scan_en and test_mode is lifted while repair_design
    # buffers their nets (the tree stage's gate copies load them), then
    # restored as the functional SDC sets it.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
    unset_dont_use [get_lib_cells {*/HB*}]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
    set_dont_use $::env(DONT_USE)
    repair_design
  }
  detailed_placement
  return [end_incremental $name]
}

# Repair slew and capacitance, then setup, hold at the fast corner and the
# slew of the hold cells
# A round whose route was redone whole is repeated once on the new routes.
if {[repair_round repair_design]} {
  repair_round repair_design
}
if {[repair_round repair_timing]} {
  repair_round repair_timing
}
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
report_stage grt

# Report the layers of the long buses
# A net counts for a bus if it reaches one of the bus's ports or registers.
# Lengths are summed over the route guides.
set buses {
  passthrough {^pt_(in|out)} {^u_passthru_(in|out)/}
  write_data  {^axi_wdata} {^u_axi_wr/axi_wdata}
}
set layers_report [open $report_dir/grt_bus_layers.txt w]
puts $layers_report [format "%-12s %6s %s" bus nets "guide length per layer (um)"]
foreach {bus port_pattern inst_pattern} $buses {
  set lengths [dict create]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set member 0
    foreach bterm [$net getBTerms] {
      if {[regexp $port_pattern [$bterm getName]]} {
        set member 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[regexp $inst_pattern [[$iterm getInst] getName]]} {
        set member 1
      }
    }
    if {!$member} continue
    incr count
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set line [format "%-12s %6d" $bus $count]
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    append line [format "  %s %.0f (%.0f%%)" $layer [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}] [expr {100.0 * $length / max($total, 1)}]]
  }
  puts $layers_report $line
}
close $layers_report
step "bus layers\n[exec cat $report_dir/grt_bus_layers.txt]"
report_clock_network grt
write_guides $::env(BUILD_DIR)/route.guide
write_db $::env(BUILD_DIR)/5_1_grt.odb

# Save the congestion map
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.25 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $report_dir/congestion.png
