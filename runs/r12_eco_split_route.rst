r12: ECO route in stages, on r9's route
=======================================

Run r12 takes the placed database of the ECO stage (r11's repair of r9's
route, RTL 7d9483d: every wire cleared, ``5_3_eco_placed.odb``) through the
ECO route stage and the clean stage of 61a81fc, on 10 threads
(``make do-eco-route``, then ``make do-eco-clean``). The repair code is
unchanged since r11 and repeats exactly at 10 threads (r10 and r11 gave the
same cells), so the stage was started from r11's placed database rather than
repaired again. Everything before the ECO stage is r9's.

Why in stages
-------------

r11's full route of this placement fell only from 79 to 68 violations over
its passes 7 to 10, at 36 to 48 minutes a pass on about one core, and was
stopped in its tenth pass with nothing written. The ECO route now ends
after a fixed pass and writes its database with the violations left; the
clean stage clears the wires of every net that those violations name and
runs the router to its end on the same placement, so the route survives
the end of a working session.

The ECO route stage
-------------------

The router's pass limit counts from 0, so ``ECO_DRT_ITERS = 7`` ran eight
passes. Violations after each pass, the router's elapsed time, and its peak
memory:

.. code-block:: text

   pass       1       2      3     4     5     6     7     8
   left   45,532   7,721  5,692   705   214   148    79    73
   time    38:40   46:56  35:24 31:27 15:04 14:20 12:32 38:11
   peak GB  41.2    47.7   47.7  47.7  47.7  47.7  47.7  47.7

The counts are r11's to the violation, pass for pass. The first passes took
a few minutes longer than r11's since the hand-off view sessions and the
tree-stage trial (r13) ran beside them; about 2 GB of the router's memory
went to swap.
The stage wrote ``5_4_eco_route.odb`` with 73 violations (24 end-of-line
keep-out, 23 metal spacing, 14 shorts, 6 cut spacing, 5 end-of-line
spacing, 1 cut short). They lie in two clusters of the combiner's
side-band region, 54 at x 200 to 210 um, y 20 to 40 um, and 18 at x 180 to
200 um, y 30 to 40 um, and name the side-band clock nets
(``clknet_0_u_combine/g_side[40].side_clk`` in 9) and signal nets of the
side-band registers beside them: the spot where the 64 side-band trees
meet (see r13).

The stage's log ends with a Tcl error after its database was written: the
script's comment and last message were edited while it ran, and the
interpreter read on into the edited file. The database was written at
07:41:03, before that point, and the clean stage read it (73 violations,
46 nets named).

The clean stage
---------------

It cleared the wires of 44 nets (46 named; the two supply nets keep their
special wires) and ran the router again on the same placement. Its pin
access found the same 479 unique instance patterns, and no pin without an
access point was met. Its first pass, over the whole die, left 2,455
violations (22 min), far fewer than a full route's 45,532 but many more
than the 73 it started from: 295 metal-spacing violations on M1 and 620 on
M2, then shorts and end-of-line keep-outs on M2 to M6. So the router in a
new session finds violations on wires that the earlier session had left
clean, spread beyond the cleared nets; why was not read. Its second pass
left 1,135 (22 min), in 46 of the die's 20 x 20 um tiles, most in the
side-band region (x 140 to 220 um, y 20 to 40 um: 517) and on the west
side (x 0 to 60 um, y 100 to 160 um: 303). The stage was stopped in its
third pass (still at 20% of it after 19 minutes), about 70 minutes in,
for want of time; it wrote no database.

Status
------

No routed ECO database without violations, final view or sign-off exists
for this run; every sign-off figure stays r9's. ``5_4_eco_route.odb`` is
kept in the build folder, from which the clean stage can start again.
