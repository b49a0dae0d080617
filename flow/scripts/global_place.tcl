# Global placement

source flow/scripts/load.tcl
load_checkpoint $::env(BUILD_DIR)/3_1_scan.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# Place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains
source flow/scripts/scan_stitch.tcl

# Check the constraints
# With the chains stitched, any unconstrained endpoint, unclocked register or
# combinational loop stops the flow.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
  puts $setup_problems
  error "check_setup found problems"
}
step "check_setup is clean"

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(BUILD_DIR)/3_2_gpl.odb
