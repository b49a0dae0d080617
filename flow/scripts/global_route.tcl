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

# Repair slew and capacitance on the routed estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Repair setup, then hold at the fast corner
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $::env(DONT_USE)

# Repair the slew of the new hold cells
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
report_stage grt
write_guides $::env(BUILD_DIR)/route.guide
write_db $::env(BUILD_DIR)/5_1_grt.odb

# Save the congestion map
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.25 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $report_dir/congestion.png
