# Hold repair of the threshold-voltage ECO
# Sourced by the ECO route stage when ECO_ROUTE is none, on the database
# that the ECO stage wrote (setup swaps applied, every wire as routed), and
# by the metal ECO's threshold-voltage stage on the last metal ECO route.
#
# Each failing hold path at the fast corner gets one cell swapped to its
# next slower flavour (SLVT to LVT, LVT to RVT; the cell names end in _SL,
# _L and _R): the cell on the path whose setup
# slack at the slow corner is largest, if that slack is at least
# ECO_VT_HOLD_SETUP_PS. The launching register counts among the path's
# cells (its clock-to-output slows too); clock gates and latches do not.
# After a swap OpenSTA drops the parasitics of the
# cell's nets (the timing then reads nets without wire), so the route's
# SPEF is read again for each corner before the swaps are judged; a swap
# whose cell then has less setup slack than the bar is undone. Rounds go on
# while a path fails and a swap is left to try.

# The SPEF is the route's unless the sourcing stage names another in
# vt_hold_spef.
if {![info exists ::vt_hold_spef]} {
  set ::vt_hold_spef $::env(BUILD_DIR)/5_2_route.spef
}
proc vt_hold_read_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::vt_hold_spef
  }
}

proc vt_hold_summary {} {
  return [format "setup %.1f ps at SS, hold %.1f ps at FF (TNS %.1f ps)" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

set vt_slower {SL L L R}
set vt_bar $::env(ECO_VT_HOLD_SETUP_PS)
set vt_swaps {}
set vt_tried [dict create]
vt_hold_read_spef
step "Vt hold: before, [vt_hold_summary]"
for {set round 1} {$round <= $::env(ECO_VT_HOLD_ROUNDS)} {incr round} {
  # Name the failing paths' output pins first: a path object does not
  # outlive a change.
  set paths {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set names {}
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
    lappend paths $names
  }
  if {![llength $paths]} break

  # Choose one cell a path
  set chosen [dict create]
  foreach names $paths {
    set best ""
    set best_slack 0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[regexp {^(ICG|DHL|DLL)} $master]} continue
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      if {[dict exists $chosen $cell_name] || [dict exists $vt_tried $cell_name]} continue
      set target ${stem}[dict get $vt_slower $flavour]
      if {![llength [get_lib_cells -quiet */$target]]} continue
      set slack [get_property $pin slack_max]
      if {$slack >= $vt_bar && ($best eq "" || $slack > $best_slack)} {
        set best [list $cell_name $master $target $name]
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set chosen [lindex $best 0] $best
    }
  }
  if {![dict size $chosen]} break

  # Swap, read the parasitics again, and undo what breaks the setup bar
  dict for {cell_name swap} $chosen {
    lassign $swap cell_name master target pin_name
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$target] 0]
  }
  vt_hold_read_spef
  set undone 0
  dict for {cell_name swap} $chosen {
    lassign $swap cell_name master target pin_name
    dict set vt_tried $cell_name 1
    if {[get_property [get_pins $pin_name] slack_max] < $vt_bar} {
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$master] 0]
      incr undone
    } else {
      lappend vt_swaps [list $cell_name $master $target]
    }
  }
  if {$undone} {
    vt_hold_read_spef
  }
  step "Vt hold round $round: [llength $paths] failing paths, [dict size $chosen] swaps, $undone undone; [vt_hold_summary]"
}
step "Vt hold: [llength $vt_swaps] cells swapped to a slower flavour"
