r30: detailed route of the mended RTL (r28's global route)
==========================================================

Run r30 is ``make route THREADS=12`` on r28's build folder (RTL e101c13,
flow unchanged since r28; every stage signature up to global route matched,
so only the detailed route ran). The router ran alone on the machine (15
cores, 47 GB), with a 32 GB swap file added outside the repository, since
r26 had peaked at 44.5 GB for 80,850 placed cells and r28 has 109,392 cells
at global route.

Passes
------

From the stage log (``5_2_route.log``) and the router's violation report
after each pass (``route_drc.rpt-N.rpt``):

.. code-block:: text

   pass   violations   time      processor time   memory peak
   0          50,677   38.7 min  6 h 56 min       46.6 GB
   1           8,145   54.7 min  9 h 24 min       47.8 GB (4 to 5 GB in swap)
   2           6,257   42.5 min  6 h 57 min       47.8 GB
   3             645   44.5 min  4 h 06 min       47.8 GB
   4             409   38.4 min  1 h 41 min       47.8 GB
   5             312   32.3 min  1 h 04 min       47.8 GB
   6             259   32.0 min    52 min         47.8 GB
   7             252   32.5 min    46 min         47.8 GB
   (r26, 10 threads: 42,977, 7,496, 5,556, 435, 40, 23, 23, 1, 0)

Pin access took 3.9 min and track assignment 0.6 min. The first three
passes ran at about 11 cores on average; from pass 4 on the router ran on
one or two cores, on the few tiles that still held violations.

Where the violations are
------------------------

The violations after passes 3, 4 and 5, counted per 20 um tile of their
boxes (lower left corner in um) and by the kind of the nets that they name
(a net is counted as a clock net when its name holds "clk"):

.. code-block:: text

   after pass   all    (200, 20)  (180, 20)  (160, 20)  elsewhere
   3            645    320        166        26         133
   4            409    298        106        2          3
   5            312    287        23         0          2
   7            252    230        20         0          2

   after pass 5: metal spacing 132, short 72, end-of-line keep-out 66,
   cut spacing 18, end-of-line spacing 12, recheck 9, cut short 3;
   M3 107, M4 91, M2 54, M5 26; clock and signal 138, two signal nets
   68, two clock nets 66, one signal net 16, signal and supply 13

So the route converges everywhere but in one 20 um tile, under the south
west corner of the lower staging bank, and most of its violations involve
a clock net. Read on r28's global route database (``5_1_grt.odb``), that
tile holds:

.. code-block:: text

   tile (200..220, 20..40) um          1,142 cells, 280 of 400 um2 (70%)
                                       464 scan flops, 54 clock gates,
                                       102 clock buffers, 141 hold buffers,
                                       341 clock nets with a pin in it
   tile (120..140, 60..80), for scale  624 cells, 104 um2 (26%), 13 clock
                                       buffers, no gate, 30 clock nets
   tile (40..60, 120..140), for scale  1,311 cells, 234 um2 (59%), 34 clock
                                       buffers, no gate, 95 clock nets

The 54 gates are side-band clock gates of the combiner
(``u_combine/g_side[*].u_side_gate``, 64 in all). Read on the same
database, each of the 64 drives 107 registers through its tree, spread over
125 to 146 um by 60 to 66 um, and the centres of those registers lie
between (196, 28) and (222, 31) um for the twelve gates listed; the gates
stand on their lattice points (CLOCK_GATE_PITCH 4 um) next to those centres,
so 64 trees of about 135 by 62 um fan out from one spot. All 64 gate output
nets carry the tree's non-default rule (double spacing), as do 308 clock
nets in all. The wider window (180..225, 15..45 um) holds 3,447 cells at
61% of its area, with 1,425 scan flops, 64 gates, 204 BUFx16f and 90
BUFx12 clock buffers and 381 hold buffers. Followed to their sinks, the
hold buffers in that window feed the scan inputs (SI) of side-band
registers: scan shift paths between side entries that sit on different
gated clocks.

This is the side-band crowding that earlier trials measured at global route
on the earlier RTL (r20, r21: densest clock tiles of 71 to 96 drivers), and
the region where r26's metal ECO route did not converge (tiles (200, 20),
(180, 20) and (180, 0) um). The mended combiner adds registers to the same
region. No remedy was tried in this run.

End of the run
--------------

The router took only 7 violations in its eighth pass (259 to 252), 230 of
them still in the one tile. It was stopped 5 h 38 min after it
began, halfway through its ninth pass, since at that pace it could not end
within the working session, and a stopped route writes nothing. The machine
then routed trial r31b instead (runs/r31_gate_lattice.rst). No database,
extraction or timing exists from r30.
