# Floorplan

source flow/scripts/load.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(TOP)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Snap up to a grid in um
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Size the core from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $::env(CORE_UTIL)}]
set core_w [expr {round(sqrt($core_target * $::env(ASPECT)) / 0.432) * 0.432}]
set core_h [expr {round($core_w / $::env(ASPECT) / 2.16) * 2.16}]
set margin $::env(DIE_MARGIN)
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
step [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_w $core_h]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Core landmarks
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_w}]
set y1 [expr {$margin + $core_h}]
set third [expr {$core_w / 3.0}]
set west_end [expr {$x0 + $third}]
set east_start [expr {$x0 + 2 * $third}]
set mid_y [expr {$y0 + $core_h / 2.0}]

# Place an SRAM
# The y position stays on the 48 nm M4 pitch so the pins land on tracks. Gaps
# between macros are exactly two halos, so the row cut leaves no sliver rows.
proc place_sram {name x y orient} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name not found"
  }
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {floor($y / 0.048 + 1e-9) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  step [format "placed %s at %.3f %.3f %s" $name $x $y $orient]
}

# Place the descriptor banks
# Two columns face each other across the lookup channel, west column mirrored
# so its pins point east. The type table stands back to back with the east
# column and faces the stack and allocator. The cluster sits low in the west
# third so that the free-chunk queue fits above the type table.
set bank_w 8.93
set lookup_channel 24.0
set gap [expr {2 * $::env(MACRO_HALO)}]
set bank_west_x [expr {$x0 + 16.0}]
set bank_east_x [expr {$bank_west_x + $bank_w + $lookup_channel}]
set bank_low_y [snap [expr {$y0 + 12.0}] 0.048]
set bank_high_y [expr {$bank_low_y + 42.0 + $gap}]
set cluster_mid [expr {$bank_high_y - $gap / 2}]
place_sram u_lookup/u_desc_bank0/u_macro $bank_west_x $bank_high_y MY
place_sram u_lookup/u_desc_bank1/u_macro $bank_west_x $bank_low_y MY
place_sram u_lookup/u_desc_bank2/u_macro $bank_east_x $bank_high_y R0
place_sram u_lookup/u_desc_bank3/u_macro $bank_east_x $bank_low_y R0
place_sram u_lookup/u_type_table/u_macro [expr {$bank_east_x + $bank_w + $gap}] [expr {$cluster_mid - 21.0}] MY

# Place the free-chunk queue
# It sits under the chunk pins at the north edge, in the type table's column
# east of the east bank column, which it would overlap at its 84 um height.
# Its pins face the allocator, as the type table's do.
place_sram u_alloc/u_chunk_queue/u_macro [expr {$bank_east_x + $bank_w + $gap}] [expr {$y1 - 84.0}] MY

# Place the pending table and gather buffers
# The west column (pending table over gather 0) faces gather 1 across the
# channel that holds the pending and array copy logic.
set pend_west_x [expr {$west_end + 14.0}]
set pend_east_x [expr {$pend_west_x + 16.72 + 22.0}]
set pend_low_y [snap [expr {$mid_y - 42.0 - $gap / 2}] 0.048]
set pend_high_y [expr {$pend_low_y + 42.0 + $gap}]
place_sram u_pending/u_pending_table/u_macro $pend_west_x $pend_high_y MY
place_sram u_pending/u_gather0/u_macro $pend_west_x $pend_low_y MY
place_sram u_pending/u_gather1/u_macro $pend_east_x $pend_low_y R0

# Place the staging banks
# Pins face west to the open-line registers. The AXI port registers take the
# strip between the banks and the east edge.
set stage_x [expr {$east_start + 12.0}]
set stage_low_y [snap [expr {$mid_y - 46.8 - $gap / 2}] 0.048]
set stage_high_y [expr {$stage_low_y + 46.8 + $gap}]
place_sram u_combine/u_stage_bank_lo/u_macro $stage_x $stage_low_y R0
place_sram u_combine/u_stage_bank_hi/u_macro $stage_x $stage_high_y R0

# Place pins by interface
# Pins are spread evenly over their span in bus order, on tracks. Edges that
# run east-west take M5 and the west and east edges M4.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
proc place_pin_row {names edge from to} {
  set vertical [expr {$edge in {top bottom}}]
  set layer [expr {$vertical ? "M5" : "M4"}]
  set pitch [expr {($to - $from) / [llength $names]}]
  if {$pitch < 0.096} {
    error "[llength $names] pins do not fit on $edge between $from and $to"
  }
  set i 0
  foreach name $names {
    set along [expr {0.012 + round(($from + ($i + 0.5) * $pitch - 0.012) / 0.048) * 0.048}]
    switch $edge {
      top    { set location [list $along $::die_h] }
      bottom { set location [list $along 0] }
      left   { set location [list 0 $along] }
      right  { set location [list $::die_w $along] }
    }
    set size [expr {$vertical ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
  step "placed [llength $names] pins on $edge from $from to $to"
}
set die_third [expr {$die_w / 3.0}]
set row_third [expr {$die_h / 3.0}]

# West edge: field stream in the middle, ring and clocks in the south part
place_pin_row [ports fld_valid fld_data* fld_ready] left $row_third [expr {2 * $row_third}]
place_pin_row {core_clk core_rst_n ring_clk ring_rst_n} left [expr {$row_third - 12.0}] [expr {$row_third - 2.0}]
place_pin_row [ports ring_in_frame ring_in_data* ring_out_frame ring_out_data*] left 8.0 [expr {$row_third - 16.0}]

# East edge: AXI write
place_pin_row [ports axi_awvalid axi_awready axi_awaddr* axi_wvalid axi_wready axi_wstrb* axi_wdata* axi_bvalid axi_bready axi_bresp*] \
  right 4.0 [expr {$die_h - 4.0}]

# North edge: chunk refill, pass-through in, completion
place_pin_row [ports chk_valid chk_ready chk_data*] top 4.0 [expr {$die_third - 4.0}]
place_pin_row [ports pt_in*] top $die_third [expr {2 * $die_third}]
place_pin_row [ports cpl_valid cpl_ready cpl_data*] top [expr {2 * $die_third + 4.0}] [expr {$die_w - 4.0}]

# South edge: test in the west third, pass-through out in the middle third
# The east third stays free for the ECO exit of the pass-through.
place_pin_row [ports scan_en test_mode scan_in* scan_out*] bottom 4.0 [expr {$die_third - 4.0}]
place_pin_row [ports pt_out*] bottom $die_third [expr {2 * $die_third}]

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Keep the SRAM mouths open
# A band in front of each pin edge is held at half density, so the placer
# leaves room for pin access and about five hold buffers per input.
set mouth 5.4
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set band [list $ux $ly [expr {$ux + $::env(MACRO_HALO) + $mouth}] $uy]
  } else {
    set band [list [expr {$lx - $::env(MACRO_HALO) - $mouth}] $ly $lx $uy]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap v $band {expr {round($v * $dbu)}}]]
  $blockage setMaxDensity 50
}

# Close narrow gaps between macros
# A pocket under 10.8 um between two macros only traps cells that then cannot
# reach their pins, so it is blocked.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    set gap_x [expr {max([$boxa xMin], [$boxb xMin]) - min([$boxa xMax], [$boxb xMax])}]
    set gap_y [expr {max([$boxa yMin], [$boxb yMin]) - min([$boxa yMax], [$boxb yMax])}]
    set limit [expr {round(10.8 * $dbu)}]
    if {$gap_x > 0 && $gap_x < $limit && $gap_y < 0} {
      set lx [expr {min([$boxa xMax], [$boxb xMax])}]
      set ly [expr {max([$boxa yMin], [$boxb yMin])}]
      odb::dbBlockage_create $block $lx $ly [expr {$lx + $gap_x}] [expr {min([$boxa yMax], [$boxb yMax])}]
      step "blocked the gap between [$a getName] and [$b getName]"
    } elseif {$gap_y > 0 && $gap_y < $limit && $gap_x < 0} {
      set lx [expr {max([$boxa xMin], [$boxb xMin])}]
      set ly [expr {min([$boxa yMax], [$boxb yMax])}]
      odb::dbBlockage_create $block $lx $ly [expr {min([$boxa xMax], [$boxb xMax])}] [expr {$ly + $gap_y}]
      step "blocked the gap between [$a getName] and [$b getName]"
    }
  }
}

# Place a pass-through rank as a strip
# Bits run west to east in pin order, one column of rows per group of bits.
# Each flop is sized for its SDFH twin and shifted east past taps and row ends.
# Flop names carry the bus bit in escaped brackets.
proc place_strip {hierarchy x_from x_to y_from rows downward} {
  set flops {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match "$hierarchy/*" $name] && [regexp {\[(\d+)\\?\]_reg$} $name -> bit]} {
      lappend flops [list $bit $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set columns [expr {int(ceil([llength $flops] / double($rows)))}]
  set pitch [expr {($x_to - $x_from) / $columns}]
  set site_w 0.054
  set row_h 0.27
  set taken {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set row_orient {}
  set row_spans {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
    dict lappend row_spans $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}]]
  }
  set width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_$::env(PRIMARY_TAG)] getWidth]
  set k 0
  foreach item $flops {
    set inst [lindex $item 1]
    set column [expr {$k / $rows}]
    set row [expr {$k % $rows}]
    set y [expr {$downward ? $y_from - ($row + 1) * $row_h : $y_from + $row * $row_h}]
    set x [expr {$::x0 + round(($x_from + $column * $pitch - $::x0) / $site_w) * $site_w}]
    set ydbu [expr {round($y * $::dbu)}]
    set xdbu [expr {round($x * $::dbu)}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [expr {[dict exists $taken $ydbu] ? [dict get $taken $ydbu] : {}}] {
        lassign $span tap_lx tap_ux
        if {$xdbu < $tap_ux && $xdbu + $width > $tap_lx} {
          set xdbu $tap_ux
          set moved 1
        }
      }
      set in_row 0
      set next_row {}
      foreach span [lsort -integer -index 0 [dict get $row_spans $ydbu]] {
        lassign $span row_lx row_ux
        if {$xdbu >= $row_lx && $xdbu + $width <= $row_ux} {
          set in_row 1
        } elseif {$row_lx > $xdbu && $next_row eq ""} {
          set next_row $row_lx
        }
      }
      if {!$in_row} {
        if {$next_row eq ""} {
          error "no row left for [$inst getName]"
        }
        set xdbu $next_row
        set moved 1
      }
    }
    dict lappend taken $ydbu [list $xdbu [expr {$xdbu + $width}]]
    $inst setOrient [dict get $row_orient $ydbu]
    $inst setLocation $xdbu $ydbu
    $inst setPlacementStatus FIRM
    incr k
  }
  step "placed [llength $flops] flops of $hierarchy in $rows rows"
}

# Place the pass-through ranks
# The second rank is centred on the boundary of the middle and east thirds,
# within about 80 um of both the base exit and the ECO exit.
set strip_rows 16
place_strip u_passthru_in $west_end $east_start $y1 $strip_rows 1
place_strip u_passthru_out [expr {$east_start - $third / 2}] [expr {$east_start + $third / 2}] $y0 $strip_rows 0

# Build the power grid
# Its connectivity is checked by check_grid.tcl on the written database.
source flow/scripts/pdn.tcl

# List feed points for sign-off
# The chip lands its M8 rails on the M7 straps. Its grid is not fixed yet, so a
# feed point is taken every 43.2 um along each strap, as M8 rails of each net at
# that pitch would give.
set feeds [open $::env(REPORT_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      set x [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      for {set y [expr {[um [$wire yMin]] + 21.6}]} {$y < [um [$wire yMax]]} {set y [expr {$y + 43.2}]} {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $feeds "sources.$net_name = \["
  foreach {a b c d} $points {
    puts $feeds "  [join [lsearch -all -inline -not -exact [list $a $b $c $d] {}] {, }],"
  }
  puts $feeds "\]"
}
close $feeds

# Report
set core_area [expr {$core_w * $core_h}]
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "die_um           %.3f x %.3f" $die_w $die_h]
puts $report [format "core_um          %.3f x %.3f" $core_w $core_h]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilization_pct  %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
report_design_area

write_db $::env(BUILD_DIR)/2_floorplan.odb
