r25: metal ECO on r18's database
================================

Run r25 took r18's database after its threshold-voltage ECO
(``5_5_eco_clean.odb`` and the route's ``5_2_route.spef`` of
``build/ogm_r18``: RTL 7d9483d, r9's placement, r13's tree, r14's route,
r18's Vt swaps) through the two metal ECO stages of this commit's flow in
``build/ogm_r25`` (``make do-eco-metal`` on 6 threads, ``make
do-eco-metal-route`` on 10), to add the cells that r18's two open items
need: repeaters on the clock nets over the clock slew limit, and buffers
on the test enable's nets.

Before it, run r24 started the detailed route of r21's tree again
(``build/ogm_r24``, a copy of r23's inputs, 10 threads) and was stopped by
hand after 8 minutes in its first pass (30% at 5 minutes, 28.9 GB), since
a route of that tree and the threshold-voltage ECO and sign-off after it
take longer than a session, and the router's memory left no room for the
trials below.

Reload trial
------------

The detailed router on r14's finished route (``build/drt_reload``, a copy
of r14's ``5_2_route.odb``), reloaded unchanged in a new session, one pass
(``-droute_end_iter 0``), 4 threads. With every net routed, the router
runs its first three passes incrementally and routes no net that has its
wires:

.. code-block:: text

   pin access     3,627 pins, 439 unique instance patterns
   pass 0         0 violations at 10% (5:08) and at 20% (17:20)
   memory         15.1 GB at 10%, 28.7 GB at 20%, 33.1 GB when stopped

It was stopped at about 25% of its first pass, 30 minutes in, to free
the machine for the metal ECO; the rest of the die was not read.

Metal ECO stage
---------------

On r18's database, with TT loaded as a third corner (clock slew is
judged there):

.. code-block:: text

   before            setup +5.0 ps SS, hold +0.3 ps FF; clock slew 88.1 ps
                     SS (32 of 22,858 core_clk pins over 60 ps); 970 pins
                     over the 320 ps slew limit
   clock nets        18 over 50 ps at TT (worst clknet_4_13__leaf_core_clk,
                     169.7 ps, 2 loads), 36 repeaters (BUFx16f)
   repair_design     62 nets, 63 buffers, 2 resized (case on scan_en and
                     test_mode lifted)
   repair_timing     setup: 4 endpoints, 4 Vt swaps; hold: 7 endpoints,
                     9 buffers
   placement         114 cells new, resized or moved; 196 nets touched,
                     88 wires cleared
   global route      196 nets without a wire after -end_incremental
                     -allow_congestion, none of them untouched
   after (estimate)  setup +8.3 ps SS, hold +4.5 ps FF; clock slew 57.6 ps
                     SS, 0 pins over; 194 pins over the slew limit (on the
                     new nets' estimated parasitics and the route's SPEF)

The list of repeated clock nets is ``reports/eco_metal_clock_nets.txt``,
the changed cells ``reports/eco_metal_cells.txt``.

Metal ECO route
---------------

First route (the stage without its two fixes below), 10 threads:

.. code-block:: text

   attempt 1   pass 0: 0 violations to 20%, then 2,696 at 30%, 5,892 at
               80%; stopped at 90% (39 min) on a pin without an access
               point, u_alloc/ready_base[12]_reg/SE, a net that kept its
               wires (the pin that stopped r15's touched route first)
   attempt 2   the same session; pass 0: 13,001 violations (about 50 min),
               pass 1: 9,788 (45 min); stopped at the start of pass 2 on
               u_stack/entry_addr[661]_reg/SI (the pin of r15's second
               stop)
   memory      about 40 GB from 40% of pass 0 on

The router's report after pass 1 (9,788 violations):

.. code-block:: text

   types        metal spacing 7,206, short 1,421, end-of-line keep-out 820,
                cut spacing 188, other 153
   layers       M2 5,319, M1 2,351, M3 823, M4 673, M5 and up 475
   supply       5,805 name VDD or VSS; 5,698 of them pair a rail with one of
                1,191 clock nets, nearly all the tree's root nets
                (clknet_0_*) across the die
   distance     714 within 2 um of a changed cell, 1,936 within 5 um,
                5,380 within 20 um, 1,758 farther
   densest      20 x 20 um tiles at (220, 40) 568, (120, 20) 535,
                (200, 20) 496 um: the side-band region

The root nets carry the tree's non-default rule (double spacing). Their
violations lie where their pin wires meet the M1 and M2 rails, far from
any changed cell, on wires that r14's route had left clean; the reading is
that the router of a new session checks kept wires against the rule that
the router of the first session did not apply to pin access. The metal ECO
route stage now takes the non-default rule off every net before it routes
(1,301 nets; their wires stay as routed). The two pins that stopped both
r15 and r25 are named in ``ECO_METAL_CLEAR_CELLS``, and their cells' nets
lose their wires before the route starts (10 wires).

Second route
------------

With both fixes (the non-default rule off 1,301 nets, the two cells'
nets cleared), 10 threads:

.. code-block:: text

   nets routed   206
   violations    0 after the router's end
   time          20 min, peak 40.9 GB

Timed on the extraction of that route (``5_7_eco_metal_route.spef``):

.. code-block:: text

   setup         +6.8 ps SS
   hold          -27.9 ps FF, 20 paths into the write data of
                 u_stage_bank_hi's macro: the clock repeater
                 eco_clkrep_1926642 drives the macro's clock with 42.5 ps
                 of wire delay and a 96.6 ps slew
   clock slew    103.1 ps SS, 6 pins over 60 ps
   electrical    345 pins over 320 ps, worst 598 ps at the test enable of
                 a clock-gate copy: nets of 85 loads whose Steiner
                 estimate repair_design takes as short

Round 2
-------

The second round (``ECO_METAL_ROUND=2``) reads that route and its SPEF.
It ran with the stage as it now stands (the signal nets still over the
slew limit after repair_design are halved, and the repeaters are named
after the round):

.. code-block:: text

   clock nets    3 over 50 ps at TT, 5 repeaters
   repair_design 25 nets, 15 buffers
   slew halving  13 signal nets, 21 repeaters
   hold          20 buffers
   placement     61 cells new, resized or moved; 109 nets touched
   estimate      setup +6.8 ps SS, hold +4.0 ps FF, clock slew 57.8 ps
                 SS with 0 pins over, 4 pins over 320 ps (worst 328 ps),
                 on the new nets' estimated parasitics

Its route (10 threads) was at 70% of its first pass with 751 violations
when the machine that held ``build/ogm_r25`` was shut down. The build
folder did not survive, so round 2 has no routed result, no extraction
and no sign-off, and r25 ends there.

What r25 leaves
---------------

- Round 1 of r25 ran with the stage of f123ee3 (no slew halving, clock
  repeaters named ``eco_clkrep_*``); a rebuild with the present stage
  gives different names and, through the halving, different cells.
- ``ECO_METAL_CLEAR_CELLS`` names the two pins that stopped the routes on
  r14's route; a different route has its own such pins, which the stage
  does not find by itself.
- The ECO route takes the non-default rule off the clock nets; the wires
  that keep it were routed under it, new clock wires are not.
- The hold miss of round 1 came from a clock repeater in front of a
  macro's clock; round 2 repaired it with hold buffers, not by moving the
  repeater, and that repair is an estimate only.
