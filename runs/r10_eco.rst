r10: ECO stage on r9's route
============================

Run r10 takes r9's routed database (RTL 7d9483d, flow b379e5d with the
leaf names of 5381f29) through the ECO stage, the final stage, GDS and one
whole sign-off run. Everything before the ECO stage is r9's. The stage ran
on 10 threads with nothing else beside it.

Clock nets before the stage
---------------------------

A script read every clock net of r9's route on its extracted parasitics at
SS after the stage's BUFx24 upsizing (build/analysis, not committed). 60
nets still gave more than 60 ps at a load. Their drivers switched in 18 to
38 ps; the wires were the cause. Examples:

.. code-block:: text

   net                                       driver   loads  span (um)  wire                    at the far load
   clknet_2_2_0_u_combine/g_line[4].line_clk BUFx24   2      70         200 um, M3 to M7        232.6 ps
   clksplit_net_9419059                      BUFx24   5      96         220 um, 5.1 kohm, 43 fF 277.8 ps
   clksplit_net_2218987                      BUFx24   3      83         not read                196.8 ps
   clknet_3_6_0_u_combine/g_side[43].side_clk BUFx24  15      87         179 um, M2 to M7        116.3 ps

The last of these is sign-off's worst clock pin of r9. The third feeds
``clkbuf_leaf_16_core_clk``, which then takes 116.9 ps and drives the
clock gate of the AXI write data registers; its capture clock path is

.. code-block:: text

   clksplit_2218987/Y           1447.8
   clkbuf_leaf_16_core_clk/Y    1564.7   (+116.9, input slew 196.8 ps)
   u_axi_wr/u_out_gate/u_icg    1608.7
   axi_wdata[127]_reg/CLK       1761.4   (511.4 ps after the edge at 1250)

Sign-off put this register at 549.9 ps against the port registers' mean of
472.4 ps, so the long wire ahead of that leaf buffer explains most of the AXI write
registers' port skew. The tree stage's halving had placed its buffers at
the centre of each half of the loads, which for two or three loads is at
the loads. The ECO stage now adds a BUFx16f halfway between driver and
each half of the loads of every net still over the limit (62fe9ed): 120
repeaters on the 60 nets. Before routing, on the route's SPEF for the
nets that kept their wires, the register clock pins read:

.. code-block:: text

   clock        sinks   slew_ps over_limit latency_min latency_mean latency_max   skew_ps
   before       22858     116.3       107     432.6     505.4     701.8     269.2
   after        22858      59.8         0     432.6     498.9     614.0     181.5

The new nets have no parasitics until they are routed, so these figures are
optimistic for them.

First try: stopped in detailed routing
--------------------------------------

The repair then resized 274 cells and cloned 3 for setup (170 endpoints,
to +5.9 ps with the 5 ps margin), inserted 41 slew buffers and 12 hold
buffers (-8.6 to +4.3 ps at FF), and cleared the wires of 764 nets. The
detailed router's first pass left 10,991 violations (27 min, 47.5 GB peak,
1.3 GB of the machine left, no swap used) and its second 1,928 (28 min).
Two minutes into the third pass it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_combine/g_side\[35\].stored\[81\]_reg/D does not have access point

That register's net was not touched by the repair. The stage wrote nothing,
so 80 minutes were lost. The stage was then changed (52aceb5) to clear
also the nets of every cell that abuts a changed cell in its row, to write
the placed database before the router, and, should the router stop on
such a pin, to clear that cell's nets and route again, up to three times.
The neighbour clearing did not help (below) and was taken out again after
this run; the rest stays.

Second try
----------

Same repair, same figures (the stage repeats exactly at 10 threads): 468
cells changed, 1,011 neighbours, 3,561 nets touched, 3,385 wires cleared.
Clearing the neighbours' nets made the first passes heavier: 30,509
violations after the first pass (30 min) and 3,727 after the second, where
the first try had 10,991 and 1,928. Two minutes into the third pass the
router stopped again, on the same pin. Its pin-access step had covered
3,798 pins in 479 unique instance patterns. That the same pin failed twice
at the same point points to a deterministic cause rather than a race
between threads.

The stage then cleared that register's nets and routed again (attempt 2,
from the same database, so from the first pass): 34,248 violations after
the first pass (30 min, peak 47.8 GB with 1.3 GB of the machine left, no
swap) and 7,442 after the second. In the third pass it stopped once more,
on another untouched pin, ``u_combine/g_line\[3\].strobe\[35\]_reg/SE``,
at 20:40. A third attempt could not have ended within the session, so the
run was stopped there. r10 has no routed ECO database, no final views and
no sign-off run; the figures of the base remain r9's.

Trial: every signal wire cleared
--------------------------------

The first reading was that the router finds access points only for the
pins of the nets it has to route, and fails when a later pass rips up a net
that kept its wires. To test it, the stage was run once more with the wires
of every signal net cleared after the incremental global route (90,361
more wires; a trial change, not kept). The router's pin-access step again
covered 3,798 pins in 479 unique instance patterns, as in every attempt of
this run (and 3,759 in 470 in the ECO trial of r9). The count is that of
the pins of the unique instance patterns, which the router computes once
per pattern, so it says nothing about which nets are routed, and the first
reading is not supported. The cause of the missing access points is not
known. The trial was stopped as its first pass began, since a full route
(about 3 hours by r9) could not end within the session.

What the next run needs
-----------------------

- Find the cause: which cells abut the two failing registers after the
  repair, and whether the router's access for their patterns holds there
  (the router's debug output for one instance, on the placed database
  that the stage now writes before routing).
- Each attempt starts again from the first pass, about 90 minutes to its
  third; a stage that keeps what it routed would save most of that.
- The tree stage's own halving should put its buffers halfway to their
  loads, as the ECO stage now does, so that the route starts with fewer
  long clock wires.
- Routing only the cleared nets in a scratch session, with the other nets
  held as special wires ('signoff help closing', ECOs), would keep the
  untouched wires, but has not been tried here.
