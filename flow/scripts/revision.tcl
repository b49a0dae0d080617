# Pass-through exit revision

source flow/scripts/load_corners.tcl
source flow/scripts/route_retry.tcl
set base_dir $::env(BASE_DIR)
step "reading the base from $base_dir"
source flow/scripts/routed_constraints.tcl
load_checkpoint $base_dir/6_final.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
foreach {layer fraction} $::env(LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $fraction
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)

# Time the base on its own parasitics, with the constraints read after them
load_routed_constraints $base_dir/6_final.spef
report_stage revision_base

# Record each cell's master, place and status
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $states
}

# Legalize and route what changed since a record
# Unchanged cells are locked, so only moved, new and resized cells are
# legalized. A resized cell that keeps its lock overlaps its neighbour, so it
# is freed first. Every net on a changed cell, and each net in extra_nets, loses
# its wires before the incremental route.
proc route_changes {name before extra_nets} {
  foreach inst [$::block getInsts] {
    set cell [$inst getName]
    if {![dict exists $before $cell]} continue
    lassign [dict get $before $cell] master location status
    if {$status ne "PLACED"} continue
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set cell [$inst getName]
    if {[dict exists $before $cell] && [lindex [dict get $before $cell] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set touched [dict create]
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  set changed 0
  foreach inst [$::block getInsts] {
    set cell [$inst getName]
    if {[dict exists $before $cell]
        && [lrange [dict get $before $cell] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  step "$name: $changed cells changed, [dict size $touched] nets touched, $cleared wires cleared"

  # Leave what overflow remains to the detailed router
  # Without -allow_congestion the incremental route had not ended after 27
  # minutes on the r8 layout, and routing the whole design again would move
  # the frozen clock wires. The route writes no congestion report here, so
  # its table in the log gives the overflow.
  global_route -end_incremental -allow_congestion -verbose

  # Take the non-default rule off the kept clock wires
  # A router in a new session checks the kept wires of the tree's root nets
  # against their rule, which pin access did not follow when they were laid:
  # with the rule kept, the metal ECO route of r25 found 5,698 rail spacing
  # violations at such nets and ran two passes of about 50 minutes; without
  # it, 206 nets routed to no violation in 20 minutes (plan, Metal ECO).
  # The wires stay as routed.
  set ndr_nets 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  step "$name: non-default rule taken off $ndr_nets nets, whose wires stay as routed"

  route_with_retries $::env(REPORT_DIR)/${name}_route_drc.rpt $::env(REVISION_DRT_ITERS)
  if {![design_is_routed]} {
    error "$name: unrouted nets remain"
  }
}

# Fill, write the views and time them
# The database is written before extraction, which drops the router's patches
# from it. Each corner reads the SPEF back, as the final stage does.
proc finish {} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  write_db $::env(BUILD_DIR)/6_final.odb
  write_def $::env(BUILD_DIR)/6_final.def
  write_verilog $::env(BUILD_DIR)/6_final.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/6_final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
  }
  report_stage final
}

# Remove the fill and start an incremental route
remove_fillers
set before [cell_states]
global_route -start_incremental

# Move the pt_out pins to the east third of the south edge
# They are spread evenly in bus order on M5 tracks, as the floorplan places
# every pin row, and keep 4 um clear of the die corner.
set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
set span_from [expr {2 * $die_w / 3.0}]
set span_to [expr {$die_w - 4.0}]
set pt_out_names {}
foreach bterm [$block getBTerms] {
  if {[string match {pt_out\[*\]} [$bterm getName]]} {
    lappend pt_out_names [$bterm getName]
  }
}
set pt_out_names [lsort -dictionary $pt_out_names]
set pitch [expr {($span_to - $span_from) / [llength $pt_out_names]}]
set pin_x [dict create]
set i 0
foreach name $pt_out_names {
  set along [expr {0.012 + round(($span_from + ($i + 0.5) * $pitch - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary
  dict set pin_x $name $along
  incr i
}
step [format "placed %d pt_out pins on the south edge from %.3f to %.3f um" [llength $pt_out_names] $span_from $span_to]

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Find the centre of a cell in um
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Measure a Manhattan distance in um
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Move the port buffers and the cells behind them toward the new pins
# Each bit runs from a flop of u_passthru_out through an inverter, and on
# some bits repeaters, to the port buffer. The flops stay in their strip on
# their clock leaves. Every port buffer moves to the row above its pin. The
# cells between flop and buffer are spread evenly along the way between them
# only when one of them would otherwise add more than 10 um of wire.
set core_y [[$block getCoreArea] yMin]
set pin_nets {}
set buffers_moved 0
set cells_moved 0
foreach name $pt_out_names {
  set net [[$block findBTerm $name] getNet]
  lappend pin_nets $net
  set buffer [driver_of $net]
  set between {}
  set cell [driver_of [[$buffer findITerm A] getNet]]
  while {![string match SDF* [[$cell getMaster] getName]]} {
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      error "$name passes through [$cell getName], which is neither a buffer nor an inverter"
    }
    set between [linsert $between 0 $cell]
    set cell [driver_of [[$cell findITerm A] getNet]]
  }
  set flop $cell

  set buffer_w [expr {[[$buffer getMaster] getWidth] / double($dbu)}]
  set buffer_at [list [dict get $pin_x $name] [expr {$core_y / double($dbu) + 0.135}]]
  $buffer setLocation [expr {round(([dict get $pin_x $name] - $buffer_w / 2) * $dbu)}] $core_y
  incr buffers_moved

  set flop_at [centre_of $flop]
  set direct [distance $flop_at $buffer_at]
  set worst 0.0
  foreach cell $between {
    set at [centre_of $cell]
    set worst [expr {max($worst, [distance $flop_at $at] + [distance $at $buffer_at] - $direct)}]
  }
  if {$worst > 10.0} {
    set k 1
    foreach cell $between {
      set share [expr {$k / double([llength $between] + 1)}]
      set x [expr {[lindex $flop_at 0] + $share * ([lindex $buffer_at 0] - [lindex $flop_at 0])}]
      set y [expr {[lindex $flop_at 1] + $share * ([lindex $buffer_at 1] - [lindex $flop_at 1])}]
      set width [expr {[[$cell getMaster] getWidth] / double($dbu)}]
      $cell setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
      incr cells_moved
      incr k
    }
  }
}
step "moved $buffers_moved port buffers and $cells_moved cells behind them"

# Route the moved exit
route_changes revision_move $before $pin_nets
finish

# Repair timing only where the routed revision misses
# The repair times on the extracted parasitics, skips buffer removal so that no
# cell of the base goes, and limits hold cells to 1% of the cells.
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_wns [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]],
                        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
if {$setup_wns < 0 || $hold_wns < 0} {
  step [format "repairing setup %.1f ps and hold %.1f ps" $setup_wns $hold_wns]
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  if {$setup_wns < 0} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal
  }
  if {$hold_wns < 0} {
    unset_dont_use [get_lib_cells {*/HB*}]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 1
    set_dont_use $::env(DONT_USE)
  }
  route_changes revision_repair $before {}
  finish
} else {
  step "setup and hold met, no repair"
}

# Report the clocks
report_clock_skew > $report_dir/final_skew.txt
report_clock_network final

# Save pictures
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/final.png
