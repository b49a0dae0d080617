# Threshold-voltage hold swaps after the metal ECO
# The second metal ECO round repairs hold on estimated parasitics of its new
# nets, and its route then changes them (r25: round 1 ended at -27.9 ps at
# FF after its route, where its estimate had read +4.5 ps). This stage
# times the last metal ECO route on its own extraction and swaps cells on
# the failing hold paths to slower flavours, as the ECO route stage does
# for the threshold-voltage ECO. A swap keeps the cell's footprint, so no
# wire changes and nothing is routed; with no routing layers set the global
# router does not follow the swaps. With hold met it swaps nothing and
# writes the database unchanged.

source flow/scripts/load_corners.tcl
source flow/scripts/routed_constraints.tcl
load_checkpoint $::env(BUILD_DIR)/5_9_eco_metal2_route.odb
load_routed_constraints $::env(BUILD_DIR)/5_9_eco_metal2_route.spef
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

proc nets_without_wire {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

set vt_hold_spef $::env(BUILD_DIR)/5_9_eco_metal2_route.spef
set open_before [nets_without_wire $block]
source flow/scripts/eco_vt_hold.tcl
if {[nets_without_wire $block] != $open_before} {
  error "the hold swaps left nets without a wire"
}
set channel [open $report_dir/eco_metal_vt_swaps.txt w]
puts $channel "# instance from to (threshold-voltage hold swaps after the metal ECO)"
foreach swap $vt_swaps {
  puts $channel [join $swap " "]
}
close $channel
report_stage eco_metal_vt
write_db $::env(BUILD_DIR)/5_10_eco_metal_vt.odb
