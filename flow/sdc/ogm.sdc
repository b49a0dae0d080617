# Farmington-OGM constraints

source /opt/signoff/sdc.tcl

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads the functional mode.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Clocks
# In shift the tester drives both clock ports at 100 MHz under the same names.
set core_period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
set ring_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Hold scan shift and the reset bypass off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronizers drive the resets only with test_mode low.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode: every scan flop takes SI and the clock gates are forced open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the tester drives both resets straight through the synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Every input is driven by a BUFx2_ASAP7_75t_R, and every output drives 4 fF
# (about four gate inputs and a short wire at the neighbour).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# Port groups
set field_in   [get_ports {fld_valid fld_data[*]}]
set field_out  [get_ports fld_ready]
set axi_in     [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_out    [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready}]
set cpl_in     [get_ports cpl_ready]
set cpl_out    [get_ports {cpl_valid cpl_data[*]}]
set chunk_in   [get_ports {chk_valid chk_data[*]}]
set chunk_out  [get_ports chk_ready]
set pass_in    [get_ports {pt_in[*]}]
set pass_out   [get_ports {pt_out[*]}]
set ring_in    [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out   [get_ports {ring_out_data[*] ring_out_frame}]

# Port delay by mode
# In shift the tester takes 40% of its 10 ns period on each side of every port.
proc port_delay {func_ps} {
  global mode core_period
  return [expr {$mode eq "shift" ? 0.4 * $core_period : $func_ps}]
}

# core_clk interfaces
# Field input and AXI output close at the ECO budgets (650 ps and 675 ps), which
# are tighter than the base ones.
set core_io [at_mean_arrival core_clk]
set_input_delay {*}$core_io -max [port_delay 650] $field_in
set_input_delay {*}$core_io -min 0 $field_in
set_output_delay {*}$core_io -max [port_delay 550] $field_out
set_output_delay {*}$core_io -min 0 $field_out
set_input_delay {*}$core_io -max [port_delay 550] $axi_in
set_input_delay {*}$core_io -min 0 $axi_in
set_output_delay {*}$core_io -max [port_delay 675] $axi_out
set_output_delay {*}$core_io -min 0 $axi_out
set_input_delay {*}$core_io -max [port_delay 550] $cpl_in
set_input_delay {*}$core_io -min 0 $cpl_in
set_output_delay {*}$core_io -max [port_delay 550] $cpl_out
set_output_delay {*}$core_io -min 0 $cpl_out
set_input_delay {*}$core_io -max [port_delay 500] $chunk_in
set_input_delay {*}$core_io -min 0 $chunk_in
set_output_delay {*}$core_io -max [port_delay 500] $chunk_out
set_output_delay {*}$core_io -min 0 $chunk_out
set_input_delay {*}$core_io -max [port_delay 600] $pass_in
set_input_delay {*}$core_io -min 0 $pass_in
set_output_delay {*}$core_io -max [port_delay 600] $pass_out
set_output_delay {*}$core_io -min 0 $pass_out

# ring_clk interface
set ring_io [at_mean_arrival ring_clk]
set_input_delay {*}$ring_io -max 4000 $ring_in
set_input_delay {*}$ring_io -min 0 $ring_in
set_output_delay {*}$ring_io -max 4000 $ring_out
set_output_delay {*}$ring_io -min 0 $ring_out

# Scan ports
# Chains 0 to 14 shift on core_clk and chain 15 on ring_clk. The tester allows
# 40% of the period on each side.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_in "scan_in\[$chain\]"
  lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_io -max [expr {0.4 * $core_period}] [get_ports $scan_core_in]
set_input_delay {*}$core_io -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core_io -max [expr {0.4 * $core_period}] [get_ports $scan_core_out]
set_output_delay {*}$core_io -min 0 [get_ports $scan_core_out]
set_input_delay {*}$ring_io -max [expr {0.4 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_io -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_io -max [expr {0.4 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_io -min 0 [get_ports {scan_out[15]}]

# Resets
if {$mode eq "shift"} {
  # Shift mode: the tester holds both resets deasserted, or the chains would clear.
  set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
}

# Cell pins matched by a name pattern, failing on no match
proc cell_pins {cell_pattern pin} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $cell_pattern] -filter "name == $pin"]
  if {![llength $pins]} {
    error "no pin $pin on cells $cell_pattern"
  }
  return $pins
}

# Register pins of one clock that paths from the other clock reach
proc crossing_ends {from_clock to_clock} {
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from_clock] -to [get_clocks $to_clock] \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_full_name [$path pin]]
  }
  if {![llength $ends]} {
    error "no path from $from_clock to $to_clock"
  }
  return [get_pins [lsort -unique $ends]]
}

# Raw reset to the handshake outputs
# fld_ready, chk_ready and cpl_valid are ANDed with the raw core_rst_n so that no
# transfer is offered while the core is in reset with its clock stopped, and
# ring_out_frame likewise with ring_rst_n. In shift both resets are held
# deasserted.
set handshake_outputs [get_ports {fld_ready chk_ready cpl_valid}]
if {$mode eq "func"} {
  # Bound the assertion edge to one core period (550 ps of it outside the block).
  set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to $handshake_outputs
  # The asynchronous assertion has no hold relation to core_clk.
  set_false_path -hold -from [get_ports core_rst_n] -to $handshake_outputs
  # Bound the ring assertion to 5 ns, of which the ring budget takes 4 ns outside.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out_frame]
  # The asynchronous assertion has no hold relation to ring_clk.
  set_false_path -hold -from [get_ports ring_rst_n] -to [get_ports ring_out_frame]
}

# Reset inputs to their synchronizers
# Both resets are asserted asynchronously and released through ogm_reset_sync
# flops, so only the wire to the clear pins needs a bound. Their overlap
# reaches core_clk through the clear of a reset synchronizer too.
if {$mode eq "func"} {
  set reset_clears [cell_pins *_reset_sync/* RESETN]
  # Bound core_rst_n to the synchronizer clears.
  set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_clears
  # Release is resynchronized, so removal against the clock does not apply.
  set_false_path -hold -from [get_ports core_rst_n] -to $reset_clears
  # Bound ring_rst_n to the synchronizer clears.
  set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_rst_n] -to $reset_clears
  # Release is resynchronized, so removal against the clock does not apply.
  set_false_path -hold -from [get_ports ring_rst_n] -to $reset_clears
}

# Ring and core crossings
# Requests and acknowledges cross through ogm_sync. The command and status words
# beside them are held stable for the whole four-phase handshake and loaded only
# after the synchronized request or acknowledge, so each crossing needs only its
# wire bounded, to one core period, and has no hold relation.
set ring_to_core [crossing_ends ring_clk core_clk]
set core_to_ring [crossing_ends core_clk ring_clk]
# Bound ring_clk launches into the core synchronizers and held-word registers.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# No hold relation between the asynchronous clocks on these endpoints.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
# Bound core_clk launches into the ring synchronizers and snapshot registers.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
# No hold relation between the asynchronous clocks on these endpoints.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
