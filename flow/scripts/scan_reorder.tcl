# Scan reorder by clock leaf

set block [ord::get_db_block]

# Scan flop on the SI side of a net, through repair buffers
proc scan_load {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Follow a chain from its scan input
# The port buffers stay in place, so a chain starts on the net that drives the
# first SI and ends on the pin that leads to the scan_out buffer.
proc trace_chain {index} {
  set first [scan_load [[$::block findBTerm "scan_in\[$index\]"] getNet]]
  if {$first eq "NULL"} {
    error "no scan flop behind scan_in\[$index\]"
  }
  set head [[$first findITerm SI] getNet]
  set flops [list $first]
  set inst $first
  while {1} {
    set next [scan_load [[$inst findITerm QN] getNet]]
    if {$next eq "NULL"} break
    lappend flops $next
    set inst $next
  }
  return [list $head $flops]
}

# Whether a net comes from the scan_en port through buffers
# repair_design strings up to about 20 buffers on the scan_en net.
proc from_scan_en {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "scan_en"}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Pin on the last flop's output net that leads to scan_out
# The path runs through port buffers and the scan_out gate.
proc chain_tail {index last} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set sink [$::block findBTerm "scan_out\[$index\]"]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$inst eq $last} {
      return $sink
    }
    set master [[$inst getMaster] getName]
    if {[string match AND2* $master]} {
      # The scan_out gate: the chain is the input that scan_en does not drive
      set sink NULL
      foreach pin {A B} {
        set candidate [$inst findITerm $pin]
        if {![from_scan_en [$candidate getNet]]} {
          if {$sink ne "NULL"} {
            error "scan_out\[$index\] gate [$inst getName] has no input from scan_en"
          }
          set sink $candidate
        }
      }
      if {$sink eq "NULL"} {
        error "scan_out\[$index\] gate [$inst getName] has both inputs from scan_en"
      }
    } elseif {[string match BUF* $master]} {
      set sink [$inst findITerm A]
    } else {
      break
    }
    set net [$sink getNet]
  }
  error "chain $index does not end on scan_out\[$index\] through buffers and its gate"
}

# Remove buffers left without loads
proc sweep_buffers {candidates} {
  set removed 0
  foreach inst $candidates {
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  return $removed
}

# Order a chain's flops by clock leaf
# Leaves are taken in the order in which the chain first meets them, and a
# synchronizer's second stage, which follows its first stage in the stitched
# chain, stays right behind it.
proc leaf_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  dict for {leaf members} $groups {
    lappend ordered {*}$members
  }
  set pairs [dict create]
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    set inst [lindex $flops $position]
    if {[string match *sync_stage1_reg [$inst getName]]} {
      dict set pairs [lindex $flops [expr {$position + 1}]] $inst
    }
  }
  set result {}
  foreach inst $ordered {
    if {[dict exists $pairs $inst]} continue
    lappend result $inst
    dict for {second first} $pairs {
      if {$first eq $inst} {
        lappend result $second
      }
    }
  }
  if {[llength $result] != [llength $flops]} {
    error "reorder lost flops: [llength $flops] in, [llength $result] out"
  }
  return $result
}

# Restitch each chain
set list_file [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $list_file "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
puts $list_file "# Each SDFH stores SI and drives QN, so a chain of odd length inverts."
set hops_before 0
set swept 0
set hops_after 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  lassign [trace_chain $index] head flops
  set tail [chain_tail $index [lindex $flops end]]
  set ordered [leaf_order $flops]
  if {[string match *sync_stage1_reg [[lindex $ordered end] getName]]} {
    error "chain $index would end on a synchronizer first stage"
  }
  foreach list [list $flops $ordered] counter {hops_before hops_after} {
    set previous ""
    foreach inst $list {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }
  set source $head
  set freed {}
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set old [$si getNet]
    set driver [lindex [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $old ne $head} {
      lappend freed $driver
    }
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $source
  incr swept [sweep_buffers $freed]
  puts $list_file "chain $index [expr {$index < $::env(SCAN_CHAINS) - 1 ? "core_clk" : "ring_clk"}] [llength $ordered] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $ordered {
    puts $list_file "  [$inst getName]"
  }
}
close $list_file
step "scan hops between clock leaves: $hops_before before reorder, $hops_after after; $swept buffers removed"
