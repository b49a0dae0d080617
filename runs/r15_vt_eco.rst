r15: ECO on r14's route, incremental route stopped, then threshold-voltage ECO
================================================================================

Run r15 took r14's route (``build/ogm_r14``: r9's placement, RTL 7d9483d,
r13's tree, routed to the router's end with one M2 spacing violation) through
the ECO stage, first as committed at b8b50ba (touched nets routed again),
then in a new threshold-voltage mode that changes no wire.

First attempt: touched nets, routed again
-----------------------------------------

The ECO stage of b8b50ba, with the case on ``scan_en`` and ``test_mode``
lifted around repair_design (446a2d5), on the route's SPEF read per corner,
10 threads:

.. code-block:: text

   before       setup -31.3 ps SS (TNS -0.46 ns), hold -8.3 ps FF
   17 clock drivers upsized to BUFx24
   14 clock nets over 60 ps, 23 repeaters halfway to their loads
   repair_design: 63 nets, 66 buffers, 2 resized
   repair_timing -setup: 52 endpoints, 54 Vt swaps, +7.0 ps (5 ps margin)
   repair_timing -hold: 3 endpoints, 4 buffers
   166 cells changed, 298 nets touched, 205 wires cleared

Its incremental detailed route (retry on DRT-1231 of d53a436):

.. code-block:: text

   attempt 1   pass 0 stopped at 90% (38 min) on a pin without an access
               point, u_alloc/ready_base[12]_reg/SE; 6,676 violations then
   attempt 2   pass 0: 14,940 violations (about 45 min)
               pass 1: 10,584 violations (43 min)
               stopped at the start of pass 2 on u_stack/entry_addr[661]_reg/SI
   memory      peak 44.8 GB of 47 GB

Of the 10,584 violations after pass 1, 7,305 were metal spacing, 1,759
shorts and 1,108 end-of-line keep-outs; 5,756 name VDD or VSS, 5,622 lie
on M2 and 2,338 on M1, most in the side-band region (x 100 to 240 um, y 0
to 60 um). Their places were not compared with the 166 changed cells (the
attempt's ECO database was overwritten by the later runs), so whether they
are the reloaded base wires that r12 saw counted again in a new session,
or wires around the new cells, is not known. With an hour lost at each stop and three full-die passes before the
router may rip up old wires, the route could not end in the session, and
it was stopped after 2 h 20 min.

Threshold-voltage ECO
---------------------

``ECO_ROUTE := none`` (c85b6df): the stage swaps cells between the
threshold voltages of the same size (``_SL`` SLVT, ``_L`` LVT, ``_R`` RVT),
whose layouts differ only in implant layers, so that the route stays as
routed.

- ECO stage: repair_timing ``-sequence vt_swap`` on the route's SPEF, with
  the hold buffers held untouched (the first run swapped seven HB4xp67_R
  hold buffers for BUFx4_SL, a cell of another layout; left out, the
  paths stayed at -23.0 ps). The 37 swaps (19 LVT to SLVT, 18 RVT to SLVT)
  are applied to a fresh copy of the route database and written
  (``reports/eco_vt_swaps.txt``).
- ECO route stage: each failing hold path at FF gets one cell swapped to
  the next slower flavour, the one with the most setup slack at SS, if at
  least 20 ps; the SPEF is read again after each round, since OpenSTA drops
  the parasitics of a swapped cell's nets. 16 swaps (8 launching
  registers and 8 buffers, LVT to RVT) in one round; none was undone
  (``reports/eco_vt_hold_swaps.txt``).
- ECO clean stage: nothing to route.

Faults met on the way, each seen and fixed:

- repair_timing crashed on the first swap with the global router not
  started (segmentation fault in the router's callback).
- Started and then ended, the global router's incremental route took the
  detailed wires of 201 nets; started and never ended, it still took those
  of 88 nets, which the stage's own check of nets without a wire caught
  (the check failed the stage). Applying the swaps to a fresh copy of the
  database, which no router follows, left every wire (0 nets without a
  wire, as routed).
- The first hold swaps took the flavours in the wrong order (RVT to LVT,
  which is faster): hold went from -8.3 to -16.6 ps in three rounds. With
  SLVT to LVT to RVT, it went to +0.7 ps.

Final stage (``6_final.odb``, extracted again, SPEF read per corner):

.. code-block:: text

   slow  setup_wns_ps      5.0  hold_wns_ps     18.5
   fast  setup_wns_ps    245.8  hold_wns_ps      0.7
   setup_tns_ps     0.0
   hold_tns_ps      0.0
   cells            93454
   clock        sinks   slew_ps over_limit latency_min latency_mean latency_max   skew_ps
   core_clk     22858      91.7        71     402.2     463.0     558.6     156.4
   ring_clk       168      37.3         0      98.6     102.9     110.1      11.4

970 pins stay over the 320 ps slew limit at SS, most of them clock-gate SE
pins on the copies' unbuffered test enable (797 in r14), and the clock
figures are r14's: a Vt swap cannot buffer a net or shorten a wire.

Sign-off
--------

``signoff run signoff/ogm.toml -D build=build/ogm_r14 -j 12 --record``
on the final database and GDS of the threshold-voltage ECO (about 30 min):
``SIGNOFF FAIL``, 25 groups passed; slack failed only on three pending rows
of r9's timing misses, which matched nothing and are now removed; clocks
and electrical open.

.. code-block:: text

   worst slack (ns)   setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func                 0.0050     0.1916     0.2580    0.0185    0.0126    0.0007
   shift                0.8899     1.0053     1.0670    0.0185    0.0126    0.0007

   clocks      slew at TT 82.205 ps (at most 60), 21 of 23,015 pins over,
               worst u_combine/g_side[3].stored[0]_reg/CLK
               port skew at SS 71.1 ps (at most 62.5), 19 of 2,297 over;
               at TT 64.3 ps, 1 over; met at FF
   electrical  slew 882 pins over at SS (731 TT, 837 FF), worst 2.227 ns at
               u_combine/g_side[5].u_side_gate/u_icg/SE
   ir          1.22% on VDD (8.55 mV), 1.15% on VSS; power 63.6 mW
   drc         pass (94 of 468 windows; 52,284 markers in 16 rules that
               stock blocks break too, not judged)

Own checks on the same views: floorplan check pass; scan flush pass (16
chains, 23,009 flops) against the chain list of r13's tree stage
(``build/cts_trial/reports/scan_chains.txt``); against the list in
``build/ogm_r14/reports``, which the scan stage wrote again when it was
re-run there by mistake in r14 (before the tree stage's re-stitch), it
failed all 16 chains at their second to fourth flop, so the list, not the
chains, differed. Four-state reset pass (7 outputs known from 925 ps),
SLVT share 3.2% of 93,454 cells, latency probe pass. Port skew script:
fail, 80.9 ps at ``u_complete/cpl_data[6]_reg/CLK``, 48 registers over.

Hand-off views were written by ``make do-views BUILD_DIR=build/ogm_r14``
(abstract, netlist, GDS, SPEF, pin order, a timing model per corner in
sessions of their own, SDC per mode); they were not read back.

Pictures: ``final_r15.png`` (layout) and ``clock_r15.png`` (clock network).

Next
----

- Route the tree of r16 (test enable buffered) and run the
  threshold-voltage ECO on it.
- Clock slew and port skew: the side-band groups' leaf crowding needs the
  registers placed by group; not tried.
