# Detailed routing of the metal ECO stage's cleared nets
#
# Every other net keeps its detailed wires. On a database with wires the
# router runs its first three passes incrementally (nets that have wires
# are not routed again) and repairs what violations are left in the
# passes after them, to its pass ECO_DRT_ITERS.

source flow/scripts/load_corners.tcl
source flow/scripts/route_retry.tcl
set round $::env(ECO_METAL_ROUND)
if {$round == 1} {
  set input 5_6_eco_metal.odb
  set output 5_7_eco_metal_route
  set stage_name eco_metal_route
} elseif {$round == 2} {
  set input 5_8_eco_metal2.odb
  set output 5_9_eco_metal2_route
  set stage_name eco_metal2_route
} else {
  error "ECO_METAL_ROUND is $round, not 1 or 2"
}
source flow/scripts/routed_constraints.tcl
load_checkpoint $::env(BUILD_DIR)/$input
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

proc nets_without_wire {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
proc count_violations {file} {
  if {![file exists $file]} {
    error "the router wrote no violation report $file"
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# With ECO_METAL 0 the metal ECO stage changed nothing, and nothing is
# routed here.
if {!$::env(ECO_METAL)} {
  set ::env(ECO_METAL_CLEAR_CELLS) {}
}

# Non-default rules off
# The tree's root nets carry a non-default rule (double spacing). A router
# in a new session checks their kept wires against it: r25's first route
# found 5,698 spacing violations between the rails and the pin wires of
# 1,191 such nets across the die (M1 and M2), which the route that laid
# those wires had left clean. Their wires stay as routed, and the new nets
# are routed at the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
step "non-default rule taken off $ndr_nets nets, whose wires stay as routed"

# Cells whose pins stopped the router
# On r14's route the router stopped twice, in both r15 and r25, on a pin
# without an access point (DRT-1231), each time on a net that kept its
# wires: u_alloc/ready_base[12]_reg/SE late in the first pass and
# u_stack/entry_addr[661]_reg/SI at the start of the third. Each stop costs
# the passes before it. The nets of the cells named in
# ECO_METAL_CLEAR_CELLS lose their wires here, as route_with_retries would
# clear them after a stop; a name that the database does not hold stops the
# stage.
set cleared_cells 0
foreach cell_name $::env(ECO_METAL_CLEAR_CELLS) {
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO_METAL_CLEAR_CELLS names $cell_name, which the database does not hold"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared_cells
    }
  }
}
step "[llength $::env(ECO_METAL_CLEAR_CELLS)] cells named, $cleared_cells of their nets' wires cleared"

set open [nets_without_wire $block]
if {$open == 0} {
  step "metal ECO route: every net has its wires, nothing to route"
} else {
  step "metal ECO route: $open nets to route"
  route_with_retries $report_dir/${stage_name}_drc.rpt $::env(ECO_DRT_ITERS)
  if {![design_is_routed]} {
    error "unrouted nets remain after the metal ECO route"
  }
  set left [count_violations $report_dir/${stage_name}_drc.rpt]
  step "metal ECO route: $left violations left after pass $::env(ECO_DRT_ITERS)"
  # No later stage routes again, so violations left here would reach the
  # final views: r26's round 1 left 4,779 (2,536 shorts, in the side-band
  # region), on which the router spent no time from its fifth pass on, and
  # the stage had passed them on.
  if {$left > 0} {
    write_db $::env(BUILD_DIR)/${output}_failed.odb
    error "metal ECO route: $left violations left after pass $::env(ECO_DRT_ITERS); the database is written as ${output}_failed.odb"
  }
}
global_connect
write_db $::env(BUILD_DIR)/$output.odb

# Time on extracted parasitics
# Extraction drops the router's patches, so it comes after the database is
# written.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$output.spef
load_routed_constraints $::env(BUILD_DIR)/$output.spef
report_stage $stage_name
report_clock_network $stage_name
