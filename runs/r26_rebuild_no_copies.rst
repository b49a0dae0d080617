r26: the whole flow from an empty build folder, without gate copies
===================================================================

Run r26 builds ``ogm`` with ``make`` in an empty build folder
(``build/ogm``), after the build folders of r9 to r25 were lost with the
machine that held them. It is the first run of the committed flow in
which the tree stage copies no clock gate (``CLOCK_GATE_SPAN`` of 1000
um, 64f111b) and the metal ECO stages and their threshold-voltage hold
stage follow the ECO clean stage (989e75d, eb7a744, a03e60c). RTL is
7d9483d. Synthesis to global route ran on 14 threads (``make grt``), the
stages from detailed routing on (``make gds``) on 10.

Synthesis to global route
-------------------------

.. code-block:: text

   stage            time       figures
   synthesis        42 s       79,121 cells
   floorplan, scan  about 1 min
   global placement about 12 min
   placement        (with the above, done 17 min after the start)
                               80,850 cells, setup +18.6 ps (as r9)
   tree             7 min      no gate copied; 79 clock nets split with
                               154 buffers; setup -14.2 ps SS, hold
                               -10.0 ps FF (as r20)
   global route     21 min     setup -3.6 ps SS, hold -6.2 ps FF; clock
                               slew 114.9 ps with 394 pins over, skew
                               163.6 ps (as r20)

The figures repeat those of r9 (placement) and r20 (tree and global
route) exactly, so the flow is reproducible on this machine from the
committed files to global route.

Detailed route
--------------

One call of the router on 10 threads:

.. code-block:: text

   pass   r26 violations  time      r9 violations   time
   0          42,977      25 min       44,761      40 min
   1           7,496      37 min        7,320      45 min
   2           5,556      30 min        5,552      32 min
   3             435      22 min          327      21 min
   4              40      10 min           21
   5              23      21 min           10
   peak memory  44.5 GB (pass 1)

The passes from 5 on run on about one core: their violations stand in the
side-band region under the combiner (x 150 to 205 um, y 27 to 36 um), at
the side-band gates' root clock nets (``clknet_0_u_combine/g_side[*]``),
the rails and signal nets there.
   6              23      about 16 min
   7               1      73 min (stubborn tiles)
   8               0
   stage        4 h 03 min, 29 h 25 min of processor time, peak 44.5 GB

The route ended with no violation. It took 4 h 03 min against r9's
3 h 09 min for the same tree on the same placement: the first four passes
were as fast or faster (1 h 55 min against 2 h 18 min), and the time went
into passes 5 to 7, which ran on about one core each on the last 23
violations (r9 had 10 and 3 there).

Timed on the route's extraction (``5_2_route.spef``):

.. code-block:: text

   slow  setup_wns_ps    -39.4  hold_wns_ps     17.3
   fast  setup_wns_ps    273.2  hold_wns_ps     -9.2
   setup_tns_ps     -364.1
   clock        sinks   slew_ps over_limit latency_min latency_mean latency_max   skew_ps
   core_clk     22858     113.9       388     431.5     495.0     609.3     177.8
   ring_clk       168      37.2         0      98.4     102.6     109.8      11.5

The clock slew and pins over 60 ps are at SS, as the stage reports them.

ECO stages
----------

Threshold-voltage ECO (``eco``, ``eco_route``, ``eco_clean``; ECO_ROUTE
none):

.. code-block:: text

   clock drivers to SLVT     71
   port skew swaps           0 (latest port register 38.9 ps after the
                             mean, under the 42.5 ps bar of the swaps)
   setup swaps               83 cells (46 endpoints); the stage read
                             -39.4 -> +9.0 ps SS
   on reading back           setup -51.6 ps SS in the next stage's session
                             (worst path fld_valid into
                             u_field_in/u_slice/skid_data[159]_reg through
                             two hold buffers of 137 and 105 ps)
   hold swaps                4 cells, -6.5 -> +0.2 ps FF

The ECO stage judged its setup swaps with the swapped cells' nets left
without their extracted parasitics (OpenSTA drops them on a swap), and
the +9.0 ps did not hold when the swapped database was timed on the
route's SPEF in a new session. This is a weakness of the threshold-voltage
ECO stage (in r15 and r18 its reading had held); it is not mended in this
run, whose later stages repair setup on the full extraction.

Metal ECO round 1 (``eco_metal``), on the route's SPEF with the typical
corner loaded:

.. code-block:: text

   before            setup -51.6 ps SS, hold +0.2 ps FF; clock slew
                     110.0 ps SS, 277 pins over
   clock nets        90 over 50 ps at TT, 180 repeaters; 4 SRAM clock pins
                     kept on their drivers
   repair_design     75 nets, 57 buffers, 3 resized
   slew halving      33 signal nets, 58 repeaters
   repair_timing     setup: 14 endpoints, 8 resized; hold: 472 endpoints,
                     479 buffers
   placement         780 cells new, resized or moved; 1,427 nets touched
   after (estimate)  setup +5.1 ps SS, hold +4.0 ps FF; clock slew 85.1 ps
                     SS, 2 pins over
   route             1,444 nets (302 nets' non-default rule taken off)

Metal ECO route, round 1 (10 threads):

.. code-block:: text

   attempt 1   stopped at 90% of pass 0 (about 14 min) on a pin without
               an access point, u_combine/g_side[46].stored[53]_reg/SE,
               whose cell's nets were then cleared
   attempt 2   pass 0: 11,051 violations (9.5 min); pass 1: 5,017 (9 min);
               pass 2: 4,888 (1 min); pass 3: 4,781; pass 4: 4,779; passes 5
               to 64: 4,779, each in under a second
   left        4,779: short 2,536, end-of-line keep-out 1,382, metal
               spacing 296, cut spacing 289, end-of-line spacing 212, cut
               short 64; shorts on M2 743, M3 706, M4 522, M5 305, M6 207,
               M7 53; 4,034 between two signal nets, of which 1,274
               shorts name no new net; densest 20 um tiles at (200, 20)
               430, (180, 20) 392, (180, 0) 319 um: the side-band region

From pass 5 on the router spent no time on the 4,779 violations, and
the stage of this run passed them on (it now stops the flow instead). The
reading is that the router's later passes did not take up violations on
wires that the route kept (half of the shorts name no net that the ECO
touched), in a region that the 1,444 nets of this round crowded; it was
not traced further in this session. r25's round 1 (206 nets) had ended
with none.

Timed on that route's extraction:

.. code-block:: text

   slow  setup_wns_ps     13.8  hold_wns_ps     -4.7
   fast  setup_wns_ps    231.6  hold_wns_ps    -23.5
   hold_tns_ps     -1939.6
   core_clk     22858      89.9 ps SS, 3 pins over; skew 182.8 ps
   electrical   23 pins over 320 ps at SS, worst 356.5 ps at
                u_axi_wr/_6682_/A2

Against the route (113.9 ps SS with 388 pins over, and r18's 882
electrical pins), the clock slew and the electrical slew are nearly
closed, but hold at FF opened (from +0.2 to -23.5 ps) around the new clock
repeaters, and the wiring is not clean.

Round 2's edits then ran (16 clock nets over 50 ps at TT, 32 repeaters; 2
signal nets halved with 4 repeaters). Its route was still to come when
this record was written, and with the route of round 1 not clean the run
cannot reach sign-off; no sign-off ran on r26.

Round 2 was stopped by hand during its edits, to free the machine for the
trial below.

Trial r27: the violating nets routed again
------------------------------------------

On a copy of round 1's routed database (``build/ogm_r27``), a short
script (not committed) cleared the wires of the 2,492 nets that the
round's last violation report names and ran the router to its end on 10
threads, as the ECO clean stage does for the ECO route:

.. code-block:: text

   attempt 1   stopped at the end of pass 0 on the same pin without an
               access point, u_combine/g_side[46].stored[53]_reg/SE
   attempt 2   pass 0: 38,564 violations; pass 1: 17,380 (short 7,582,
               end-of-line keep-out 6,020; densest 20 um tiles at
               (200, 20), (180, 0) and (180, 20) um, about 1,260 each);
               pass 2: 16,867 at 60%

It was stopped in pass 2 as not converging: clearing the nets of the
violations put more wire into the crowded side-band region than the
router could place there, against round 1's 4,779 violations. The cause
is the region's crowding with the round's new cells (most of the 479 hold
buffers and many of the clock repeaters), not the nets alone; a smaller
round, or room made in that region before the round, is the next thing to
try.
