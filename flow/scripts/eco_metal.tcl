# Metal ECO on the routed database: buffers where threshold voltages cannot help
#
# The threshold-voltage ECO (ECO stage, ECO_ROUTE none) changes no wire, so
# it leaves the misses that need a cell: clock pins over the clock slew
# limit, and pins over the slew limit on nets that repair_design left alone
# (the test enable under case analysis). This stage takes the database that
# the ECO clean stage wrote, adds those cells, repairs setup and hold around
# them, places only the new and resized cells, and clears the wires of the
# nets on them (round ECO_METAL_ROUND). Every other net keeps its detailed wires, and the incremental
# global route is ended with -allow_congestion, so that it takes no wire of a
# net that passes a crowded gcell (without it, it cleared 201 nets' wires for
# 37 swaps in r15). The metal ECO route stage then routes the cleared nets.
#
# The clock slew limit is judged at the typical corner, as sign-off judges
# it, so this stage loads the typical libraries as a third corner.

rename define_corners ::ogm_define_corners
proc define_corners {args} {
  ::ogm_define_corners {*}$args typ
}
source flow/scripts/load_corners.tcl
rename define_corners {}
rename ::ogm_define_corners define_corners
foreach lib [concat $::env(TYP_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner typ $lib
}

# Rounds
# Round 1 starts from the ECO clean stage's database on the route's SPEF;
# round 2 from round 1's routed database on its own extraction, so that it
# repairs what round 1's new wires left (see the plan, Metal ECO).
set round $::env(ECO_METAL_ROUND)
if {$round == 1} {
  set input 5_5_eco_clean.odb
  set input_spef 5_2_route.spef
  set output 5_6_eco_metal.odb
  set stage_name eco_metal
} elseif {$round == 2} {
  set input 5_7_eco_metal_route.odb
  set input_spef 5_7_eco_metal_route.spef
  set output 5_8_eco_metal2.odb
  set stage_name eco_metal2
} else {
  error "ECO_METAL_ROUND is $round, not 1 or 2"
}
load_checkpoint $::env(BUILD_DIR)/$input

# With ECO_METAL 0 the stage changes nothing.
if {!$::env(ECO_METAL)} {
  step "ECO_METAL 0: $input written as $output"
  write_db $::env(BUILD_DIR)/$output
  exit
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# The threshold-voltage ECO changed no wire, so in round 1 the route's SPEF
# holds. The constraints are read with it (see routed_constraints.tcl).
source flow/scripts/routed_constraints.tcl
load_routed_constraints $::env(BUILD_DIR)/$input_spef {slow fast typ}
report_stage ${stage_name}_before
report_clock_network ${stage_name}_before

# Nets without a detailed wire, supply nets and one-pin nets aside
proc nets_without_wire {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set open_before [nets_without_wire $block]
if {[llength $open_before]} {
  error "[llength $open_before] nets have no wire in $input, for example [lindex $open_before 0]"
}

# Typical-corner slew of a pin, in ps
# With one corner named, report_slews prints the pin's rise and fall slews
# as min:max pairs ("PIN ^ 43.80:46.06 v 42.77:45.11") on its output,
# which is caught as a string; the largest is taken.
proc typ_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typ -digits 2 $pin
  set text [sta::redirect_string_end]
  set pairs [regexp -all -inline {[-0-9.]+:[-0-9.]+} $text]
  if {[llength $pairs] != 2} {
    error "report_slews gave no rise and fall slews for [get_full_name $pin]:\n$text"
  }
  set slew 0.0
  foreach pair $pairs {
    foreach value [split $pair :] {
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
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
global_route -start_incremental

# Port registers clocked early
# Sign-off holds each port register's clock arrival within
# PORT_SKEW_LIMIT_PS of the port registers' mean, early or late. The ECO
# stage's swaps make late ones earlier and nothing makes an early one later
# (r32: u_axi_wr/axi_wdata[330]_reg 69.0 ps early at SS). Each port register
# clocked more than PORT_SKEW_LIMIT_PS less ECO_PORT_SKEW_MARGIN_PS before
# the mean is found here, on the extracted clock, before any cell is added;
# it gets its delay cell below.
source flow/scripts/port_registers.tcl
set early_limit [expr {$::env(PORT_SKEW_LIMIT_PS) - $::env(ECO_PORT_SKEW_MARGIN_PS)}]
set early_ports [early_port_registers [port_register_clock_pins] $early_limit]
step "[llength $early_ports] port registers clocked more than [format %.1f $early_limit] ps before their mean"

# Clock nets over the limit at the typical corner
# A clock net whose slowest load sees more than the clock slew limit less
# ECO_METAL_CLOCK_MARGIN_PS at the typical corner is halved along its longer
# side, each half driven by a repeater halfway between the driver and the
# half's centre, so that each wire is about half as long and its RC a
# quarter. Candidates are read first at the slow corner, where slews are
# larger, so that report_slews runs on few pins.
# Only register clock pins count: sign-off judges the clock slew at the
# registers' clock pins (26,245 pins in r32), not at the inputs of the
# tree's own buffers and gates. r33's round 1 judged every load and halved
# 40 nets, among them trunk and gate nets that lead to hundreds of
# registers (a chain of three repeaters before u_combine/g_line[9]'s
# registers); routed, the latency rose from 597.5 to 643.3 ps at SS and
# hold fell from +4.0 ps (estimated) to -54.7 ps at FF.
proc is_register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
set target [expr {$::env(CLOCK_SLEW_LIMIT_PS) - $::env(ECO_METAL_CLOCK_MARGIN_PS)}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_register_clock_pin $iterm]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin] || [get_property $pin slew_max] <= $target} continue
    set worst [expr {max($worst, [typ_slew $pin])}]
  }
  if {$worst > $target} {
    lappend long_nets [list $net $worst]
  }
}
set dbu [$block getDbUnitsPerMicron]

# Halve a net along the longer side of its loads
# Each half gets a repeater of the given cell halfway between the driver and
# the half's centre; a net of one load gets one repeater halfway. Returns
# the number of repeaters. On a clock net an SRAM's clock pin stays on the
# driver: in r25's round 1 a repeater put in front of u_stage_bank_hi's
# clock made it 42.5 ps later and its write data missed hold by 27.9 ps at
# FF, while the registers that write it are clocked from elsewhere.
proc halve_net {net cell prefix} {
  global dbu
  set driver ""
  set loads {}
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {$clock && [[[$iterm getInst] getMaster] isBlock]} {
      step "[[$iterm getInst] getName] stays on [$net getName] ahead of its repeaters"
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    step "[$net getName] has no driving cell or no load, left as it is"
    return 0
  }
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
  set added 0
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
    incr ::repeater_count
    incr added
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
      -location [list $x $y] -buffer_name ${prefix}_$::repeater_count -net_name ${prefix}_net_$::repeater_count
    if {$clock} {
      [[lindex $group 0 0] getNet] setSigType CLOCK
    }
  }
  return $added
}

# Early port registers take a clock delay cell
# An ECO_PORT_DELAY_CELL goes between the register's clock net and its
# clock pin, at the register. BUFx2_ASAP7_75t_R adds about 30 to 45 ps at
# SS (its Liberty table at 20 to 40 ps input slew and 1 to 3 fF), so a
# register that is 42.5 to 70 ps early ends within the limit on either
# side. The new net drives one clock pin over a short wire.
set channel [open $report_dir/${stage_name}_port_delays.txt w]
puts $channel "# port register clock pin, ps before the port registers' mean at the slow corner, delay cell (metal ECO stage)"
set delay_count 0
foreach entry $early_ports {
  lassign $entry pin early
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  incr delay_count
  insert_buffer -net [$net getName] -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -buffer_cell $::env(ECO_PORT_DELAY_CELL) -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco${round}_portdly_$delay_count -net_name eco${round}_portdly_net_$delay_count
  [$iterm getNet] setSigType CLOCK
  puts $channel [format "%s %.1f %s" [get_full_name $pin] $early $::env(ECO_PORT_DELAY_CELL)]
}
close $channel
step "$delay_count port registers take a clock delay cell ($::env(ECO_PORT_DELAY_CELL))"

set ::repeater_count 0
set repeaters 0
set channel [open $report_dir/${stage_name}_clock_nets.txt w]
puts $channel "# clock net, slowest load's typical slew (ps) before, loads, repeaters (metal ECO stage)"
foreach entry $long_nets {
  lassign $entry net worst
  set loads [expr {[llength [$net getITerms]] - 1}]
  set added [halve_net $net $::env(ECO_CLOCK_REPEATER) eco${round}_clkrep]
  incr repeaters $added
  puts $channel [format "%s %.1f %d %d" [$net getName] $worst $loads $added]
}
close $channel
step "[llength $long_nets] clock nets over [format %.0f $target] ps at the typical corner, $repeaters repeaters halfway to their loads"

# Slew and capacitance, then setup, then hold at the fast corner
# repair_design leaves nets under case analysis alone, and the tree stage's
# clock gate copies share their original gates' test enable (r18: 882 pins
# over 320 ps at SS, worst 2.227 ns). The case on scan_en and test_mode is
# lifted while repair_design buffers their nets, then restored as the
# functional SDC sets it.
# repair_design judges the other nets by their Steiner estimates too, and
# in r33 it put BUFx3 wire buffers on the routed fanout of
# u_combine/item_reg[2]_reg, where sign-off had found no slew, capacitance
# or fanout miss (setup -32.4 ps at SS after round 1's route, -20.3 ps
# after round 2's). Every signal net outside the test-enable trees (the
# nets reached from scan_en and test_mode through buffers and inverters) is
# therefore marked do-not-touch while repair_design runs, and freed after.
set test_nets [dict create]
set queue {}
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $test_nets [$net getName]]} continue
  dict set test_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $test_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
step "[dict size $test_nets] test-enable nets open to repair_design, [llength $held_nets] other signal nets held"
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Nets still over the slew limit are halved
# repair_design judges a net by its Steiner estimate, which on a routed net
# can be far shorter than the wire: r25's round 1 left an 85-load test
# enable net (BUFx24 driver, side-band region) at 413 ps on its extraction,
# and round 2's repair_design did not take it up. Each signal net with a
# load over ECO_SLEW_LIMIT_PS at any corner, from the violators that
# report_check_types lists, is halved as the clock nets are, with
# ECO_SLEW_REPEATER.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_nets [dict create]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
  if {$slew <= $::env(ECO_SLEW_LIMIT_PS)} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    error "report_check_types names $pin_name, which is not a pin"
  }
  if {[get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  # The net is taken from OpenSTA's own object: a search by name missed the
  # nets of u_passthru_out's registers (r33c: 26 pins left over 320 ps at
  # SS, up to 386.2 ps on u_passthru_out/q[381]_reg/D, halved in neither
  # round).
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL"} {
    error "report_check_types names $pin_name, whose net [get_full_name $net] the database does not hold"
  }
  if {[$db_net getSigType] eq "CLOCK" || [$db_net isSpecial]} continue
  dict set slow_nets [$db_net getName] $db_net
}
set slew_repeaters 0
dict for {net_name db_net} $slow_nets {
  incr slew_repeaters [halve_net $db_net $::env(ECO_SLEW_REPEATER) eco${round}_slewrep]
}
step "[dict size $slow_nets] signal nets still over $::env(ECO_SLEW_LIMIT_PS) ps after repair_design, $slew_repeaters repeaters halfway to their loads"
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

# Clear the wires of the nets on new, resized or moved cells
# A swap between threshold voltages keeps the layout and its pins, so those
# cells keep their wires too.
set touched [dict create]
set changed {}
set vt_only 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $original $name]} {
    lassign [dict get $original $name] was location
    if {$was eq $master && $location eq [$inst getLocation]} continue
    if {$location eq [$inst getLocation] && [regsub {_(SL|R|L)$} $was {}] eq [regsub {_(SL|R|L)$} $master {}]} {
      incr vt_only
      continue
    }
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set channel [open $report_dir/${stage_name}_cells.txt w]
puts $channel "# instance master (new, resized or moved by the metal ECO stage)"
foreach inst $changed {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
step "[llength $changed] cells new, resized or moved ($vt_only threshold-voltage swaps keep their wires), [dict size $touched] nets touched, $cleared wires cleared"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_${name}.rpt

# Only the touched nets may have lost their wires
set open_after [nets_without_wire $block]
set others [lmap name $open_after {expr {[dict exists $touched $name] ? [continue] : $name}}]
step "[llength $open_after] nets without a wire after the incremental global route, [llength $others] of them untouched"
if {[llength $others]} {
  set channel [open $report_dir/${stage_name}_other_nets.txt w]
  puts $channel [join $others \n]
  close $channel
}
report_stage ${stage_name}_placed
report_clock_network ${stage_name}_placed
write_db $::env(BUILD_DIR)/$output
