# Clock tree

source flow/scripts/load_corners.tcl
load_checkpoint $::env(BUILD_DIR)/3_place.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]

# Find the register sinks of a clock net
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} $cell]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Place each clock gate at its registers
# A gate's output net pulls it nowhere inside the bounding box of its loads,
# so global placement leaves it where its enable and the clock pull it. The 64
# side-band gates of the combiner ended in one 16 x 12 um patch that way (run
# r8), with 40% of the router's violations beside it.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr gates
}
step "$gates clock gates placed at the centre of their registers"

# Copy each clock gate whose registers spread wide
# The 64 side-band groups of the combiner overlap: each gate clocks 107
# registers over about 148 x 70 um, the same region for every group (r9's
# placement), so every gate's tree spans the region, its top lies at the
# common centre, and 157 clock cells met in 30 x 18 um there, where r9's
# route left its last violations. A gate's registers are therefore halved
# along the longer side of their box until each part lies within a
# half-perimeter of CLOCK_GATE_SPAN, and each part beyond the first gets a
# copy of the gate, with the same clock, enable and test enable, placed at
# the centre of its registers. The tree builder then balances the copies'
# clock pins with the other sinks.
proc gate_parts {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach sink $sinks {
    lassign $sink iterm x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {[llength $sinks] < 2 || ($x1 - $x0 + $y1 - $y0) <= $::env(CLOCK_GATE_SPAN) * $dbu} {
    return [list $sinks]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [gate_parts [lrange $sinks 0 [expr {$half - 1}]]] [gate_parts [lrange $sinks $half end]]]
}
proc sinks_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set copied 0
set copies 0
set split_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set parts [gate_parts $sinks]
  if {[llength $parts] < 2} {
    # A gate that is not copied but whose registers spread over more than a
    # half-perimeter of CLOCK_GATE_SPREAD_SPAN um is set out on the lattice
    # too, so that uncopied groups that overlap do not stack their gates.
    if {[llength $sinks] > 1 && [sinks_span $sinks] > $::env(CLOCK_GATE_SPREAD_SPAN) * [$block getDbUnitsPerMicron]} {
      lappend split_gates $inst
    }
    continue
  }
  incr copied
  set index 0
  foreach part $parts {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $part {
      lassign $sink iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $part]
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || $pin eq "GCLK" || [$net isSpecial]} continue
        [$gate findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
      $net setSigType [$gclk getSigType]
      [$gate findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $gate setPlacementStatus PLACED
    lappend split_gates $gate
    incr index
  }
}

# Spread the gates that stand together
# The side-band groups overlap, so the same part of every group has nearly
# the same centre: r14 stacked the 64 groups' copies at each part's centre,
# and its route's last violations lay between those copies' clock nets.
# Setting each stack out on a grid of its own about its mean (r16) did not
# thin them: stacks formed from different first gates had nearby means, their
# grids overlapped, and 31 gates with their 32 root buffers still stood in one
# 10 x 10 um tile. Each gate of a split group now takes the free point of one
# lattice of CLOCK_GATE_PITCH um nearest to the centre of its registers, in
# the order of the gates' names, so no two gates share a lattice cell. The
# tree builder puts each gate's root buffer beside the gate, so those spread
# with it.
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(CLOCK_GATE_PITCH) * $dbu}]
set taken [dict create]
set spread 0
set furthest 0.0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $split_gates] {
  lassign [$gate getLocation] x y
  set gx [expr {int(round($x / double($pitch)))}]
  set gy [expr {int(round($y / double($pitch)))}]
  set best ""
  for {set ring 0} {$best eq ""} {incr ring} {
    set best_distance 1e18
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring || [dict exists $taken [expr {$gx + $dx}],[expr {$gy + $dy}]]} continue
        set distance [expr {hypot(($gx + $dx) * $pitch - $x, ($gy + $dy) * $pitch - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
        }
      }
    }
  }
  lassign $best bx by
  dict set taken $bx,$by 1
  $gate setLocation [expr {$bx * $pitch}] [expr {$by * $pitch}]
  set furthest [expr {max($furthest, $best_distance / $dbu)}]
  incr spread
}
step [format "%d clock gates set out on a lattice of %s um, at most %.1f um from their registers' centre" $spread $::env(CLOCK_GATE_PITCH) $furthest]

# Buffer the test enable again
# The copies share the original gates' test enable, whose buffer tree was
# built for the originals: r14 left 797 SE pins over the slew limit (worst
# 2,336 ps at SS). repair_design leaves nets under case analysis alone, so
# the case on scan_en and test_mode is lifted while it runs, then restored as
# the functional SDC sets it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement
step "$copied clock gates copied $copies times, each copy at its part of the registers within $::env(CLOCK_GATE_SPAN) um"
set lattice_at [dict create]
foreach gate $split_gates {
  dict set lattice_at [$gate getName] [$gate getLocation]
}

# Find a clock net that drives clock buffers or gates
# The tree builder's dummy loads drive nothing and do not count.
proc clock_trunk {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers, so they join the register tree's leaves afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set sinks [register_clock_pins $net]
  if {![llength $sinks]} {
    error "no register shares the clock of [$inst getName]"
  }
  lappend sram_pins [list $iterm $sinks]
  $iterm disconnect
}
step "[llength $sram_pins] SRAM clock pins held off the tree"

# Build the trees
# Clock wires are estimated on M3, where the global router puts most leaf
# wiring. The cluster size and diameter hold a leaf to the clock slew limit
# on that layer.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets \
  -delay_buffer_derate $::env(CTS_DELAY_BUFFER_DERATE)

# Put the split gates back where they were set out
# The tree builder moves each clock gate toward its loads: in trial r21 it
# took g_side[12]'s first gate from (120.0, 27.8) to (124.0, 22.9) um and
# stacked the first gates again as in r16. Each split gate goes back to its
# legalized lattice point, and its root buffer, the one load that the tree
# builder gave it, moves by the same offset; the legalization after the
# tree's repairs places both.
set restored 0
dict for {name point} $lattice_at {
  set gate [$block findInst $name]
  lassign [$gate getLocation] x y
  lassign $point px py
  $gate setLocation $px $py
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    set buffer [lindex $loads 0]
    lassign [$buffer getLocation] bx by
    $buffer setLocation [expr {$bx + $px - $x}] [expr {$by + $py - $y}]
  }
  incr restored
}
step "$restored split clock gates put back on their lattice points after the tree builder"

# Let each split gate drive its registers itself
# Under each part of a split group the tree builder put a root buffer with
# two leaf buffers for about 13 registers (r16, r21); the leaf buffers of the
# 64 groups' parts stand at the same few centres, 49 of them in one
# 10 x 10 um tile in r21. Where a split gate's tree ends in at most
# CLOCK_GATE_DIRECT_SINKS loads, its buffers (and any dummy load) are
# removed, the loads hang on the gate's own net, and the gate takes the
# drive strength CLOCK_GATE_DIRECT_CELL of its flavour. A net that is then
# over the slew limit is halved by the split below.
set collapsed 0
set removed 0
if {$::env(CLOCK_GATE_DIRECT_SINKS) > 0} {
  dict for {name point} $lattice_at {
    set gate [$block findInst $name]
    set gate_net [[$gate findITerm GCLK] getNet]
    set buffers {}
    set sinks {}
    set frontier [list $gate_net]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output ""
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              set output [$other getNet]
            }
          }
          lappend buffers $inst
          if {$output ne "NULL" && $output ne ""} {
            if {[regexp {^INV} [[$inst getMaster] getName]] && [llength [$output getITerms]] > 1} {
              error "$name: an inverter drives loads in its tree"
            }
            lappend frontier $output
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {![llength $buffers] || [llength $sinks] > $::env(CLOCK_GATE_DIRECT_SINKS)} continue
    foreach iterm $sinks {
      if {[$iterm getNet] ne $gate_net} {
        $iterm disconnect
        $iterm connect $gate_net
      }
    }
    foreach inst $buffers {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $gate_net && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
    regexp {^ICG[^_]*(_ASAP7_75t_.*)$} [[$gate getMaster] getName] -> flavour
    set master [[ord::get_db] findMaster $::env(CLOCK_GATE_DIRECT_CELL)$flavour]
    if {$master eq "NULL"} {
      error "no master $::env(CLOCK_GATE_DIRECT_CELL)$flavour"
    }
    $gate swapMaster $master
    incr collapsed
  }
}
step "$collapsed split clock gates drive their registers themselves, $removed tree cells removed"

# Give registers on a trunk a leaf buffer of their own
# The global router takes a clock net with a register on it for a leaf and
# routes it on the signal layers. One such trunk ran on M2 and M3 and gave
# 744.8 ps of clock slew (run r8).
set fixed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers [register_clock_pins $net]
  if {![llength $registers] || ![clock_trunk $net]} continue
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$sum_x / double([llength $pins] * $dbu)}] [expr {$sum_y / double([llength $pins] * $dbu)}]]
  set name [string map {\\ {} / _ [ _ ] _} [$net getName]]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(CTS_BUFFERS) \
    -location $location -buffer_name leafbuf_$name -net_name leaf_$name
  [[lindex $registers 0] getNet] setSigType CLOCK
  incr fixed
}
step "$fixed trunks had registers moved behind a leaf buffer"

# Hang each SRAM on the leaf net of its nearest register
foreach entry $sram_pins {
  lassign $entry iterm sinks
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  $iterm connect [$best getNet]
  step "[[$iterm getInst] getName] clocked from [[$best getNet] getName]"
}

# Split long clock nets
# The tree builder leaves some branches of the large gated trees driving a
# dozen leaf buffers across 130 um, and small gated trees driving registers
# across 100 um, up to 230 ps of slew on the M3 estimate. Each clock net over
# the slew limit is halved along its longer side, with a buffer halfway
# between the driver and the centre of each half, until its loads lie within
# CLOCK_SPLIT_SPAN. A buffer at the centre of its half sits at the loads of a
# net of two or three loads and leaves the long wire from the driver as it
# is; halfway, it halves that wire too (the ECO stage's repeaters on r9's
# route brought the register clock slew at SS from 116.3 to 59.8 ps so).
set split_count 0
proc split_clock_net {net depth} {
  global split_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    if {$driver_x eq "" && [$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] found driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    error "clock net [$net getName] has no driver to split from"
  }
  if {[llength $loads] < 2 || $depth >= $::env(CLOCK_SPLIT_DEPTH) || ($x1 - $x0 + $y1 - $y0) <= $::env(CLOCK_SPLIT_SPAN) * $dbu} {
    return
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr split_count
    set count [llength $group]
    set at_x [expr {($driver_x + $sum_x / $count) / 2.0}]
    set at_y [expr {($driver_y + $sum_y / $count) / 2.0}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(CTS_BUFFERS) \
      -location [list [expr {$at_x / $dbu}] [expr {$at_y / $dbu}]] \
      -buffer_name clksplit_$split_count -net_name clksplit_net_$split_count
    set child [[lindex $group 0 0] getNet]
    $child setSigType CLOCK
    split_clock_net $child [expr {$depth + 1}]
  }
}
load_propagated_constraints
estimate_parasitics -placement
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {$slew > $::env(CLOCK_SLEW_LIMIT_PS)} {
    lappend long_nets $net
  }
}
foreach net $long_nets {
  split_clock_net $net 0
}
step "[llength $long_nets] clock nets over the slew limit split with $split_count buffers"

# Stop on a register left on a trunk
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_trunk $net] && [llength [register_clock_pins $net]]} {
    lappend trunks [$net getName]
  }
}
if {[llength $trunks]} {
  error "registers hang on clock trunks: [lrange $trunks 0 9]"
}

# Restitch the scan chains leaf by leaf
# Neighbours on one clock leaf share their clock path, so their shift hop
# needs no hold buffer.
source flow/scripts/scan_reorder.tcl

# Time with the built tree
load_propagated_constraints
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_stage cts_tree
report_clock_skew > $::env(REPORT_DIR)/cts_tree_skew.txt
report_clock_network cts_tree
if {[info exists ::env(CTS_TREE_ONLY)]} {
  write_db $::env(BUILD_DIR)/4_cts_tree.odb
  exit
}

# Repair setup, then hold at the fast corner
# The HB delay cells are freed for hold buffers only.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $::env(DONT_USE)

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
report_clock_skew > $::env(REPORT_DIR)/cts_skew.txt
report_clock_network cts
write_db $::env(BUILD_DIR)/4_cts.odb
