# Timing ECO on the routed database

source flow/scripts/load_corners.tcl
source flow/scripts/routed_constraints.tcl
load_checkpoint $::env(BUILD_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# Time on the parasitics extracted after detailed routing
# Extracting here would drop the router's patches from the database.
# Each corner reads it for itself, so that fast-corner hold sees it too.
load_routed_constraints $::env(BUILD_DIR)/5_2_route.spef
report_parasitic_annotation
report_stage eco_before

# Threshold-voltage ECO
# With ECO_ROUTE none the stage changes no placement and no wire. A cell
# takes another threshold voltage of the same size and footprint, whose
# layout differs only in its implant layers, so the route stays as routed.
# Setup is repaired by repair_timing's Vt swaps alone. Hold, clock and
# slew misses need cells or wires and stay as routed.
#
# In this session the global router follows every swap and routes the
# swapped cells' nets again, which takes their detailed wires (r15's first
# Vt runs: 201 nets without a wire with its incremental route ended, 88
# without). The swaps found here are therefore applied to a fresh copy of
# the route database, which no router follows, and that copy is written.
if {$::env(ECO_ROUTE) eq "none"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # The hold buffers have no other flavour, and the resizer's Vt swap took
  # them for buffers of another kind (HB4xp67_R to BUFx4_SL), which were then
  # left out with the paths still failing (r15: -23.0 ps). Held untouched,
  # the repair swaps the other cells of those paths instead.
  set hold_buffers 0
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr hold_buffers
    }
  }
  step "$hold_buffers hold buffers held untouched"

  # Clock drivers over the slew limit take the fastest flavour
  # With ECO_VT_CLOCK 1, each buffer or gate that drives a clock net whose
  # slowest load sees more than the clock slew limit at the slow corner is
  # swapped to SLVT, which drives harder in the same layout. The clock
  # nets' parasitics, which OpenSTA drops on a swap, are read again before
  # the setup repair.
  set clock_swaps 0
  if {$::env(ECO_VT_CLOCK)} {
    set drivers {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set slew 0.0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      if {$driver eq "" || $slew <= $::env(CLOCK_SLEW_LIMIT_PS)} continue
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$driver getMaster] getName] -> stem]} continue
      if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
      lappend drivers [list $driver ${stem}SL]
    }
    foreach entry $drivers {
      lassign $entry driver target
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$target] 0]
      incr clock_swaps
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
    }
    report_clock_network eco_vt_clock
  }
  step "$clock_swaps clock drivers swapped to SLVT"

  # Late port registers take faster clock drivers
  # With ECO_VT_PORT_SKEW 1, each port register whose clock arrives later
  # than its clock's mean over the port registers plus the port skew limit
  # less ECO_PORT_SKEW_MARGIN_PS (slow corner) gets the lowest cell of its
  # clock path that is not SLVT yet (within ECO_PORT_SKEW_DEPTH levels of
  # the register) swapped to SLVT, which drives harder in the same layout.
  # Lateness is judged by the two measures named in the loop below.
  # The port registers are the registers at the ends of the timing paths
  # from or to the data and scan ports below, found as the project's port
  # skew script finds them. Each round reads the parasitics
  # again, since OpenSTA drops them on a swap. Early registers are left as
  # they are: none was early by more than 25 ps in r15 or r17.
  set port_swaps 0
  if {$::env(ECO_VT_PORT_SKEW)} {
    # Sign-off counts the scan chains' first and last registers too (r17:
    # its latest port register, u_combine/g_line[2].store[163]_reg, heads a
    # chain from scan_in), so the scan ports are in.
    set prefixes {fld_ ring_in_ ring_out_ axi_ cpl_ chk_ pt_ scan_in scan_out}
    set port_cells {}
    foreach port [concat [all_inputs] [all_outputs]] {
      set port_name [get_name $port]
      set data 0
      foreach prefix $prefixes {
        if {[string match ${prefix}* $port_name]} {
          set data 1
        }
      }
      if {!$data} continue
      if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set side endpoint
      } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
        set side startpoint
      }
      foreach path $paths {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} continue
        lappend port_cells [get_name [get_cells -of_objects $pin]]
      }
    }
    set port_clock_pins {}
    foreach name [lsort -unique $port_cells] {
      set cell [get_cells $name]
      set ref [get_property $cell ref_name]
      if {[string match ICG* $ref] || ![string match *DFF* $ref] && ![string match SDF* $ref]} continue
      set pin [get_pins -quiet $name/CLK]
      if {[llength $pin]} {
        lappend port_clock_pins $pin
      }
    }
    if {![llength $port_clock_pins]} {
      error "no port register found for the port skew swaps"
    }
    # The clock path of a register's clock pin, lowest driver first
    proc clock_path_cells {pin depth} {
      set cells {}
      for {set level 0} {$level < $depth} {incr level} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} break
        set driver ""
        foreach net_pin [get_pins -quiet -of_objects $net] {
          if {[get_property $net_pin direction] eq "output"} {
            set driver $net_pin
          }
        }
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref]} {
          set pin [get_pins [get_name $cell]/CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $ref]} {
          set pin [get_pins [get_name $cell]/A]
        } else {
          break
        }
        lappend cells [get_name $cell]
      }
      return $cells
    }
    set limit [expr {$::env(PORT_SKEW_LIMIT_PS) - $::env(ECO_PORT_SKEW_MARGIN_PS)}]
    set port_names [dict create]
    foreach pin $port_clock_pins {
      dict set port_names [get_full_name $pin] 1
    }
    for {set round 1} {$round <= $::env(ECO_PORT_SKEW_ROUNDS)} {incr round} {
      # Two measures, each at the slow corner: the clock latency midway
      # between early and late against the mean over all the clock's
      # registers, as the SDC's port budgets count it (the clock_arrival
      # procedures that the SDC sources), and the late arrival against the
      # mean over the port registers, as the project's port skew script
      # counts it. A register late by either is taken.
      set late_pins [dict create]
      set by_clock [dict create]
      foreach pin $port_clock_pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        dict lappend by_clock [get_name [lindex $clocks 0]] [list $pin [get_property $pin arrival_max_rise]]
      }
      dict for {clock entries} $by_clock {
        set sum 0.0
        foreach entry $entries {
          set sum [expr {$sum + [lindex $entry 1]}]
        }
        set mean [expr {$sum / [llength $entries]}]
        set worst 0.0
        foreach entry $entries {
          lassign $entry pin arrival
          set worst [expr {max($worst, $arrival - $mean)}]
          if {$arrival - $mean > $limit} {
            dict set late_pins [get_full_name $pin] $pin
          }
        }
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict exists $means slow]} {
          error "no slow-corner mean clock arrival for $clock"
        }
        set all_mean [expr {[dict get $means slow] * 1e12}]
        set worst_all 0.0
        dict for {pin corners} $pins {
          set pin_name [get_full_name $pin]
          if {![dict exists $port_names $pin_name] || ![dict exists $corners slow]} continue
          set deviation [expr {[dict get $corners slow] * 1e12 - $all_mean}]
          set worst_all [expr {max($worst_all, $deviation)}]
          if {$deviation > $limit} {
            dict set late_pins $pin_name [get_pins $pin_name]
          }
        }
        step [format "port skew round %d: %s %d port registers, latest %.1f ps after their late mean %.1f ps, %.1f ps after the mean %.1f ps of all registers" \
          $round $clock [llength $entries] $worst $mean $worst_all $all_mean]
      }
      set targets {}
      dict for {pin_name pin} $late_pins {
        foreach cell [clock_path_cells $pin $::env(ECO_PORT_SKEW_DEPTH)] {
          set ref [get_property [get_cells $cell] ref_name]
          if {[string match *_SL $ref]} continue
          if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $ref -> stem] && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
            lappend targets [list $cell ${stem}SL]
          }
          break
        }
      }
      set late [dict size $late_pins]
      set targets [lsort -unique $targets]
      step "port skew round $round: $late registers later than [format %.1f $limit] ps after their mean, [llength $targets] clock cells to SLVT"
      if {![llength $targets]} break
      foreach entry $targets {
        lassign $entry cell target
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$target] 0]
        incr port_swaps
      }
      foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
      }
    }
    report_clock_network eco_vt_port
  }
  step "$port_swaps clock cells swapped to SLVT for port skew"
  # The global router crashes on a swap when it has not been started.
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap -skip_last_gasp

  # Keep the swaps that change the threshold voltage only
  # The resizer's Vt swap may take a cell of another kind with the same
  # function (seen: hold buffers HB4xp67_R to BUFx4_SL), whose layout
  # differs; those are left out.
  set swaps {}
  set left_out 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the threshold-voltage repair added $name"
    }
    set master [dict get $before $name]
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    if {[regsub {_(SL|R|L)$} $master {}] ne [regsub {_(SL|R|L)$} $now {}]} {
      step "$name: $master to $now left out (not a threshold-voltage swap)"
      incr left_out
      continue
    }
    lappend swaps [list $name $master $now]
  }
  step "[llength $swaps] threshold-voltage swaps kept, $left_out other swaps left out"
  report_stage eco_vt_setup

  # Apply the swaps to a fresh copy of the route database
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $::env(BUILD_DIR)/5_2_route.odb
  set fresh_block [[$fresh getChip] getBlock]
  proc nets_without_wire {block} {
    set count 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr count
      }
    }
    return $count
  }
  set open_before [nets_without_wire $fresh_block]
  set channel [open $report_dir/eco_vt_swaps.txt w]
  puts $channel "# instance from to (threshold-voltage ECO, ECO stage)"
  foreach swap $swaps {
    lassign $swap name master now
    set inst [$fresh_block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "the route database has no $name of $master"
    }
    set target [$fresh findMaster $now]
    if {$target eq "NULL"} {
      error "no master $now in the route database"
    }
    $inst swapMaster $target
    puts $channel "$name $master $now"
  }
  close $channel
  if {[nets_without_wire $fresh_block] != $open_before} {
    error "the swaps left nets without a wire in the route database"
  }
  odb::write_db $fresh $::env(BUILD_DIR)/5_3_eco_placed.odb
  step "[llength $swaps] swaps written to 5_3_eco_placed.odb ($open_before nets without a wire, as routed)"
  exit
}

# Record every cell and lock it
# Only new and resized cells may then move in legalization.
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Find the register and SRAM clock pins of a net
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {([$master isBlock] && $pin eq "clk") || ($pin eq "CLK" && [regexp {^S?DFF|^SDF} [$master getName]])} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

global_route -start_incremental

# Upsize clock drivers over the slew limit
# On the long branches that the tree builder leaves, the driver's own output
# slew is about half of the slew at the far sink. A BUFx24 drives 46 fF in
# 39 ps where a BUFx12 takes 56 ps.
report_clock_network eco_before
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slew 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {$slew <= $::env(CLOCK_SLEW_LIMIT_PS) || $driver eq ""} continue
  if {![regexp {^BUFx(12|12f|16f)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> size flavour]} continue
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */BUFx24_ASAP7_75t_$flavour] 0]
  incr upsized
}
step "$upsized clock drivers upsized to BUFx24"

# Move registers off clock trunks
# The global router routes a clock net that clocks a register directly as a
# leaf, on the signal layers. One gated trunk with a single register on it
# ran 90 um on M2 and M3 and cost the far leaves about 320 ps at the fast
# corner. Each such register moves to the leaf net of the nearest buffer on
# its trunk, so that the trunk is routed again on the clock layers.
set moved_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [clock_sinks $net]
  if {![llength $sinks]} continue
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [clock_sinks $output]]} {
      lappend leaves [list $inst $output]
    }
  }
  if {![llength $leaves]} continue
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] x y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $leaf 1]
        set best_distance $distance
      }
    }
    $sink disconnect
    $sink connect $best
    dict set moved_nets [$net getName] $net
    dict set moved_nets [$best getName] $best
    step "[[$sink getInst] getName] moved from [$net getName] to [$best getName]"
  }
}

# Buffer long clock wires
# After the upsizing, 60 clock nets of r9's route still gave more than the
# slew limit at a load at SS. Their drivers switch in 18 to 38 ps; the wire
# is the cause: the router took the line and side-band branches 2 to 3 times
# their span (a 3-pin g_line net: 70 um across, 200 um of wire on M3 to M7,
# 5 kohm, 233 ps at its loads), and halving at the tree stage put the new
# buffers at their loads, so the long wire stayed. Each net still over the
# limit is halved along its longer side and each half gets a buffer halfway
# between the driver and the half's centre, so that each wire is about half
# as long and its RC a quarter.
proc clock_load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_load_slew $net] > $::env(CLOCK_SLEW_LIMIT_PS)} {
    lappend long_nets $net
  }
}
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach net $long_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  lassign $driver driver_x driver_y
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  if {$half} {
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
  } else {
    set groups [list $loads]
  }
  foreach group $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    set x [expr {($driver_x + $sum_x / $count) / (2.0 * $dbu)}]
    set y [expr {($driver_y + $sum_y / $count) / (2.0 * $dbu)}]
    incr repeaters
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(ECO_CLOCK_REPEATER) \
      -location [list $x $y] -buffer_name clkrep_$repeaters -net_name clkrep_net_$repeaters
    [[lindex $group 0 0] getNet] setSigType CLOCK
  }
}
step "[llength $long_nets] clock nets over the slew limit, $repeaters repeaters halfway to their loads"

# Repair slew and capacitance, setup, then hold at the fast corner
# repair_design leaves nets under case analysis alone, and the tree stage's
# clock gate copies share the original gates' test enable: 797 of r14's 973
# slew violators at SS were those SE pins (worst 2,336 ps). The case on
# scan_en and test_mode is lifted while repair_design buffers their nets,
# then restored as the functional SDC sets it.
report_clock_network eco_upsized
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
set_dont_use $::env(DONT_USE)

# Legalize the new and resized cells, then unlock the rest
# A resized cell keeps its lock, so it is freed first or it overlaps its
# neighbour (seen in run r8).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [lindex [dict get $original $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Find the nets on new, resized or moved cells
set touched $moved_nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $original $name] && [lrange [dict get $original $name] 0 1] eq $now} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Clear the wires to route again
# With ECO_ROUTE = all, every signal and clock wire is cleared and the
# router routes the whole block again on the guides of the global route.
# With touched, only the nets on new, resized or moved cells lose their
# wires.
set cleared 0
if {$::env(ECO_ROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
} elseif {$::env(ECO_ROUTE) eq "touched"} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
} else {
  error "ECO_ROUTE is $::env(ECO_ROUTE), not all, touched or none"
}
step "[llength $changed] cells changed, [dict size $touched] nets touched, $cleared wires cleared (ECO_ROUTE $::env(ECO_ROUTE))"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
write_db $::env(BUILD_DIR)/5_3_eco_placed.odb
