# Hand-off views
# VIEW_CORNER slow or fast writes that corner's timing model (and, for slow,
# the abstract, netlist, layout, parasitics and pin order); VIEW_CORNER sdc
# writes the constraints of the mode that SIGNOFF_MODE names.

set corner $::env(VIEW_CORNER)
set views $::env(BUILD_DIR)/views
file mkdir $views
set_thread_count $::env(THREADS)

# Read one corner only
# With both corners loaded, the fast timing view would take the slow
# clock-to-output delays, which hides hold misses at the chip level.
if {$corner in {slow sdc}} {
  set libs $::env(SLOW_LIBS)
} elseif {$corner eq "fast"} {
  set libs $::env(FAST_LIBS)
} else {
  error "VIEW_CORNER is '$corner', not slow, fast or sdc"
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
# The SDC's port budgets count from the register nearest the mean clock
# arrival, chosen when the SDC is read, so the parasitics come first (see
# routed_constraints.tcl).
read_spef $::env(BUILD_DIR)/6_final.spef

# Write the constraints of one mode
# The SDC reads its mode from SIGNOFF_MODE; each mode is written flat in a
# session of its own, so that no exception of one mode stays in the other's.
if {$corner eq "sdc"} {
  set mode $::env(SIGNOFF_MODE)
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc $views/ogm_$mode.sdc
  puts "\[ogm\] wrote the $mode constraints to $views/ogm_$mode.sdc"
  exit
}

# Read the constraints without the input driver
# An SDC input driver would be counted into every arc of the timing model
# (the clock port's too), so the model is written from a copy of the SDC
# without set_driving_cell, and the chip applies its own drivers. The copy
# is kept in the views folder beside the model.
set model_sdcs {}
foreach sdc $::env(SDC_FILES) {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set drivers [regsub -all -line {^\s*set_driving_cell\M.*$} $text {# set_driving_cell left out of the timing model's constraints} text]
  if {[regexp -line {set_driving_cell\M} [regsub -all -line {^#.*$} $text {}]]} {
    error "$sdc sets a driving cell that the model copy did not remove"
  }
  set copy $views/model_[file tail $sdc]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "\[ogm\] $sdc: $drivers set_driving_cell lines left out of $copy"
  lappend model_sdcs $copy
}
foreach sdc $model_sdcs {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
# Read again for the port loads that the SDC set after it.
read_spef $::env(BUILD_DIR)/6_final.spef

# Write the timing view
write_timing_model -library_name ogm_$corner $views/ogm_$corner.lib

# Write the abstract, netlist and constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ogm.lef
  write_verilog $views/ogm.v
  file copy -force $::env(BUILD_DIR)/6_final.spef $views/ogm.spef
  file copy -force $::env(BUILD_DIR)/6_final.gds $views/ogm.gds

  # Write the pin order
  # Pins are listed edge by edge, each by the centre of its shape along the
  # edge: y on the west and east edges, x on the north and south edges.
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set edges [list \
      [list west [expr {$x - [$die xMin]}] $y] \
      [list north [expr {[$die yMax] - $y}] $x] \
      [list east [expr {[$die xMax] - $x}] $y] \
      [list south [expr {$y - [$die yMin]}] $x]]
    lassign [lindex [lsort -real -index 1 $edges] 0] edge depth along
    lappend pins [list [lsearch {west north east south} $edge] $along [$bterm getName] [string tolower [$bterm getIoType]] \
      $edge [[$box getTechLayer] getName]]
  }
  set order [open $views/ogm_pins.csv w]
  puts $order "port,direction,edge,layer,position_um"
  foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin edge_index along name direction edge layer
    puts $order [format "%s,%s,%s,%s,%.3f" $name $direction $edge $layer [expr {$along / $dbu}]]
  }
  close $order
  puts "\[ogm\] wrote [llength $pins] pins to $views/ogm_pins.csv"
}
