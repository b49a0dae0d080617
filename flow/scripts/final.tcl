# Fill and final views

source flow/scripts/load_corners.tcl
source flow/scripts/routed_constraints.tcl
load_checkpoint $::env(BUILD_DIR)/5_10_eco_metal_vt.odb
set report_dir $::env(REPORT_DIR)

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the views before extraction
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# Report timing on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef

# Read the SPEF back for each corner, and the constraints with it
# OpenSTA does not take the extraction from the database, so without this
# the report has no wire in it (r8 read hold -70 ps at SS where sign-off,
# which reads the SPEF per corner, read +14.6 ps).
load_routed_constraints $::env(BUILD_DIR)/6_final.spef
report_stage final
report_clock_skew > $report_dir/final_skew.txt
report_clock_network final

# Save pictures
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/final.png
