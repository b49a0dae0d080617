# Constraints on extracted parasitics
#
# The SDC's port budgets count from the register whose clock arrives
# nearest the mean over all registers (at_mean_arrival), and that register
# is chosen when the SDC is read. Read before the SPEF, the choice is made
# on clock nets without wires: on r32's threshold-voltage ECO database it
# fell on a side-band register whose extracted arrival is about 40 ps after
# the mean, and the stage read setup -76.1 ps at SS on the field input
# where sign-off, which reads the parasitics first, counts from the mean.
# Stages after detailed routing therefore read the SPEF, then the
# constraints, then the SPEF again, since a port load that the SDC sets
# after the SPEF is timed without its net's parasitics until the SPEF is
# read once more.
proc load_routed_constraints {spef {corners {slow fast}}} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  load_propagated_constraints
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    step "port budgets of $clock count from $pin"
  }
}
