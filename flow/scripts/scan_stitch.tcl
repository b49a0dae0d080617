# Scan stitch

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop whose D a first synchronizer stage drives, through buffers and inverters
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set found NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        set found $inst
      }
    }
    if {$found eq "NULL"} {
      return NULL
    }
    set net [[$found findITerm Y] getNet]
  }
  return NULL
}

# Sort scan flops by domain
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {core_clk ring_clk}} {
    error "[$inst getName] is clocked from '$root', not from a clock port"
  }
  dict lappend domains $root $inst
  incr flop_count
}
step "found $flop_count scan flops: [dict size $domains] clock domains"

# Order flops along a serpentine
# Bands of 10.8 um run west to east and back, so a cut of the sequence gives a
# compact chain. The second stage of each synchronizer follows its first stage
# directly, so no chain ends on a first stage and the first stage feeds only
# its own second stage.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (10.8 * $::dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set pairs {}
  foreach inst $ordered {
    if {[string match *sync_stage1_reg [$inst getName]]} {
      set second [next_stage $inst]
      if {$second eq "NULL"} {
        error "no second stage after [$inst getName]"
      }
      dict set pairs $second $inst
    }
  }
  set result {}
  foreach inst $ordered {
    if {[dict exists $pairs $inst]} continue
    lappend result $inst
    foreach {second first} $pairs {
      if {$first eq $inst} {
        lappend result $second
      }
    }
  }
  return $result
}

# Cut a sequence into chains of near equal length
# A cut that would fall between a synchronizer's two stages moves one flop on.
proc cut_chains {flops count} {
  set chains {}
  set total [llength $flops]
  set start 0
  for {set k 1} {$k <= $count} {incr k} {
    set end [expr {($total * $k) / $count}]
    if {$end < $total && [string match *sync_stage1_reg [[lindex $flops [expr {$end - 1}]] getName]]} {
      incr end
    }
    lappend chains [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains [cut_chains [serpentine [dict get $domains core_clk]] $core_chains]
lappend chains [serpentine [dict get $domains ring_clk]]

# Gate at each scan_out
set scan_out_and [[ord::get_db] findMaster AND2x2_ASAP7_75t_$::env(PRIMARY_TAG)]
if {$scan_out_and eq "NULL"} {
  error "no AND2x2 master for the scan_out gates"
}
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_TAG)]
if {$scan_out_buffer eq "NULL"} {
  error "no BUFx2 master for the scan_out buffers"
}
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "port scan_en is missing or open"
}
set scan_en_net [$scan_en_port getNet]

# Connect a chain
# SDFH has only QN, so each flop shifts the inverse of its predecessor.
proc stitch {index flops} {
  set block $::block
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $index are missing"
  }
  set last [lindex $flops end]
  if {[string match *sync_stage1_reg [$last getName]]} {
    error "chain $index ends on a synchronizer first stage"
  }
  set source [$scan_in getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # Move scan_out off its tie, behind an AND with scan_en
  # In functional operation scan_en is 0, so scan_out stays at 0 as the
  # interface specification states, and the port does not follow the chain.
  set gate [odb::dbInst_create $block $::scan_out_and "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    error "cannot create the scan_out gate of chain $index"
  }
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $::scan_en_net
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated

  # Drive the port through a buffer beside it
  # The gate is added after the flow has buffered the ports, and sign-off
  # wants a buffer between every port and its logic.
  set buffer [odb::dbInst_create $block $::scan_out_buffer "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    error "cannot create the scan_out buffer of chain $index"
  }
  set port_box [$scan_out getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$port_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
  [$buffer findITerm Y] connect $buffered
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $buffered
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

# Stitch and list the chains
set list_file [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $list_file "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
puts $list_file "# Each SDFH stores SI and drives QN, so a chain of odd length inverts."
set index 0
foreach flops $chains {
  set clock [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
  stitch $index $flops
  puts $list_file "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $flops {
    puts $list_file "  [$inst getName]"
  }
  step "chain $index on $clock: [llength $flops] flops"
  incr index
}
close $list_file
