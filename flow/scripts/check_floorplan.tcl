# Floorplan and scan check

set failures 0
proc item {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Read the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(BUILD_DIR)/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization at floorplan
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [expr {100.0 * $::env(CORE_UTIL)}]
item [expr {abs($utilization - $target) <= 1.0}] \
  [format "utilization at floorplan %.1f%% (target %.1f%% within 1 point)" $utilization $target]
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
item [expr {abs($aspect - $::env(ASPECT)) <= 0.02}] [format "core aspect %.3f (target %.2f)" $aspect $::env(ASPECT)]

# Read the database under check
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "checking $::env(CHECK_ODB)"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# Macros
# Pin edges face the logic that reads them: MY turns the pins east, R0 keeps
# them west.
set expected_orient {
  u_lookup/u_desc_bank0/u_macro MY
  u_lookup/u_desc_bank1/u_macro MY
  u_lookup/u_desc_bank2/u_macro R0
  u_lookup/u_desc_bank3/u_macro R0
  u_lookup/u_type_table/u_macro MY
  u_alloc/u_chunk_queue/u_macro MY
  u_pending/u_pending_table/u_macro MY
  u_pending/u_gather0/u_macro MY
  u_pending/u_gather1/u_macro R0
  u_combine/u_stage_bank_lo/u_macro R0
  u_combine/u_stage_bank_hi/u_macro R0
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
item [expr {[llength $macros] == [dict size $expected_orient]}] "[llength $macros] macros (expected [dict size $expected_orient])"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set want [expr {[dict exists $expected_orient $name] ? [dict get $expected_orient $name] : "unknown"}]
  item [expr {$orient eq $want}] "$name orientation $orient (expected $want)"
  item [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box yMin] % round(0.048 * $dbu) == 0}]
  item [expr {$inside && $on_grid}] "$name inside the core, y on the 48 nm M4 pitch"
}

# Keep-outs
# No standard cell may sit within the halo of a macro, and no two macros may
# overlap.
set intruders 0
set overlaps 0
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo + 1}]
  set ly [expr {[$box yMin] - $halo + 1}]
  set ux [expr {[$box xMax] + $halo - 1}]
  set uy [expr {[$box yMax] + $halo - 1}]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < $ux && [$obox xMax] > $lx && [$obox yMin] < $uy && [$obox yMax] > $ly} {
      if {[[$other getMaster] isBlock]} {
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
          incr overlaps
        }
      } elseif {[[$other getMaster] getType] ne "CORE_WELLTAP" && [$other isPlaced]} {
        incr intruders
      }
    }
  }
}
item [expr {$overlaps == 0}] "macro overlaps: $overlaps"
item [expr {$intruders == 0}] "cells inside a macro halo of $::env(MACRO_HALO) um: $intruders"

# Pin sides
# Each row: port pattern, edge, and the span of that edge as fractions.
set pin_rules {
  {fld_*         left   0.333 0.667}
  {ring_*        left   0.0   0.333}
  {core_clk      left   0.0   1.0}
  {ring_clk      left   0.0   1.0}
  {core_rst_n    left   0.0   1.0}
  {ring_rst_n    left   0.0   1.0}
  {axi_*         right  0.0   1.0}
  {chk_*         top    0.0   0.333}
  {pt_in*        top    0.333 0.667}
  {cpl_*         top    0.667 1.0}
  {pt_out*       bottom 0.333 0.667}
  {scan_*        bottom 0.0   0.333}
  {test_mode     bottom 0.0   0.333}
}
set misplaced {}
set wrong_layer {}
set unmatched {}
set south_east 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced $name
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$pin_box getTechLayer]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set distances [list [list left $x] [list right [expr {$die_w - $x}]] [list bottom $y] [list top [expr {$die_h - $y}]]]
  set edge [lindex [lsort -real -index 1 $distances] 0 0]
  set along [expr {$edge in {top bottom} ? $x / $die_w : $y / $die_h}]
  set direction [$layer getDirection]
  if {($edge in {top bottom} && $direction ne "VERTICAL") || ($edge in {left right} && $direction ne "HORIZONTAL") \
      || [$layer getRoutingLevel] > 7} {
    lappend wrong_layer "$name:[$layer getName]"
  }
  if {$edge eq "bottom" && $along > 0.667} {
    incr south_east
  }
  set rule_found 0
  foreach rule $pin_rules {
    lassign $rule pattern want from to
    if {[string match $pattern $name]} {
      set rule_found 1
      if {$edge ne $want || $along < $from - 0.002 || $along > $to + 0.002} {
        lappend misplaced "$name:$edge:[format %.3f $along]"
      }
      break
    }
  }
  if {!$rule_found} {
    lappend unmatched $name
  }
}
item [expr {![llength $misplaced]}] "pins on their edge and span: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
item [expr {![llength $wrong_layer]}] "pins across their edge on M1 to M7: [llength $wrong_layer] wrong [lrange $wrong_layer 0 4]"
item [expr {![llength $unmatched]}] "ports covered by the port table: [llength $unmatched] unknown [lrange $unmatched 0 4]"
item [expr {$south_east == 0}] "pins in the south east third, kept for the ECO exit: $south_east"

# Routing layers
set top_level [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
item [expr {$top_level <= 7}] "signal routing tops out at $::env(MAX_LAYER)"
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
        incr high_shapes
      }
    }
  }
}
item [expr {$high_shapes == 0}] "supply shapes above M7: $high_shapes"
set top_straps 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          incr top_straps
        }
      }
    }
  }
}
item [expr {$top_straps > 0}] "supply pins on M7 straps: $top_straps"

# Scan chains
# Each chain is traced from its scan_in port through buffers and hold cells,
# SI and QN, and the AND gate whose other input comes from scan_en, to its
# scan_out port.
proc from_scan_en {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } elseif {[string match AND2* $master] && [from_scan_en [[$inst findITerm $other] getNet]]} {
      lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master]} {
    incr plain_flops
  }
}
item [expr {$plain_flops == 0}] "flops left without a scan twin: $plain_flops"
set chained 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ends ""
  set last ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set ends [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "NULL"} break
    incr length
    set last [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  set chained [expr {$chained + $length}]
  item [expr {$length > 0 && $ends ne "" && ![string match *sync_stage1_reg $last]}] \
    "chain $index: $length flops from scan_in\[$index\] to [expr {$ends eq "" ? "nowhere" : $ends}]"
}
item [expr {$chained == $scan_flops}] "scan flops in chains: $chained of $scan_flops"

puts "$failures failed"
if {$failures} {
  exit 1
}
