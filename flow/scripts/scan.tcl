# Scan flop swap

source flow/scripts/load.tcl
load_checkpoint $::env(BUILD_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "port scan_en is missing"
}
set scan_en [$scan_en_port getNet]

# Swap every DFFHQN for its SDFH twin
# swapMaster needs equal pin lists, so each flop is rebuilt in place under its
# own name with D, CLK and QN moved over and SE tied to scan_en. SI stays open
# until the chains are stitched after global placement. Flops with an
# asynchronous clear (the reset synchronizers) have no twin and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    if {[string match DFF* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_en
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
global_connect
step "swapped $swapped flops for scan flops"
dict for {master count} $kept {
  step "kept $count $master without scan"
}

write_db $::env(BUILD_DIR)/3_1_scan.odb
