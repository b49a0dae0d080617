# Port registers of the clocks
#
# The port registers are the registers at the ends of the timing paths from
# or to the data and scan ports, found as the project's port skew script
# finds them; the ECO stage's port skew swaps find them the same way.
# Sign-off counts the scan chains' first and last registers too (r17: its
# latest port register, u_combine/g_line[2].store[163]_reg, heads a chain
# from scan_in), so the scan ports are in. Returns their clock pins.
proc port_register_clock_pins {} {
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
    error "no port register found"
  }
  return $port_clock_pins
}

# Port registers clocked early
# Each port register whose slow-corner clock arrival lies more than limit ps
# before its clock's mean over the port registers, as sign-off's port skew
# counts it (run r32: u_axi_wr/axi_wdata[330]_reg at 397.9 ps against the
# mean of 466.9 ps at SS). Returns a list of {pin ps_early} pairs.
proc early_port_registers {port_clock_pins limit} {
  set by_clock [dict create]
  foreach pin $port_clock_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend by_clock [get_name [lindex $clocks 0]] [list $pin [get_property $pin arrival_max_rise]]
  }
  set early {}
  dict for {clock entries} $by_clock {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    set worst 0.0
    set latest 0.0
    foreach entry $entries {
      lassign $entry pin arrival
      set worst [expr {max($worst, $mean - $arrival)}]
      set latest [expr {max($latest, $arrival - $mean)}]
      if {$mean - $arrival > $limit} {
        lappend early [list $pin [expr {$mean - $arrival}]]
      }
    }
    step [format "%s: %d port registers, mean clock arrival %.1f ps at the slow corner, earliest %.1f ps before it, latest %.1f ps after it" \
      $clock [llength $entries] $mean $worst $latest]
  }
  return $early
}
