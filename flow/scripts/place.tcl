# Detailed placement

source flow/scripts/load.tcl
load_checkpoint $::env(BUILD_DIR)/3_2_gpl.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set block [ord::get_db_block]

# Buffer the ports
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get
# their buffers by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)
foreach port {scan_en test_mode} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_TAG) \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout
# repair_design leaves nets under case analysis alone, so the case on scan_en
# and test_mode is lifted while it builds their buffer trees, then restored as
# the functional SDC sets it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup
# The combiner's close-order logic and the allocator's chunk selection are
# the deepest cones, and global placement leaves them about 70 ps short.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp

# Drop the mouth bands
# The half-density bands in front of the SRAM pins steer global placement only.
# The legalizer counts the taps and endcaps under them as outside the rows.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
set worst [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
sta::redirect_file_begin $report_dir/place_paths.txt
sta::report_path_ends [lrange $worst 0 19]
sta::redirect_file_end
report_worst_slack -max -digits 1 > $report_dir/place_timing.txt
report_tns -digits 1 >> $report_dir/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_timing.txt

# Count the threshold flavours and the area
# SLVT is held to at most 35% of the instances.
set flavours {L 0 R 0 SL 0}
set cells 0
set used_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $report_dir/place_summary.txt w]
puts $summary "cells            $cells"
dict for {flavour count} $flavours {
  puts $summary [format "%-16s %d (%.1f%%)" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "slvt_target      %s" [expr {$slvt_share <= 35.0 ? "met" : "missed"}]]
puts $summary [format "utilization_pct  %.1f" $utilization]
puts $summary [format "setup_wns_ps     %.1f" $wns]
puts $summary [format "setup_tns_ps     %.1f" $tns]
close $summary
step "[exec cat $report_dir/place_summary.txt]"
report_design_area

write_db $::env(BUILD_DIR)/3_place.odb

# Save a picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/place.png
