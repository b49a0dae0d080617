r31: uncopied clock gates set out on the lattice, tree and global route
=======================================================================

Trials r31a and r31b take r28's placement (``3_place.odb``, RTL e101c13) through
the tree and global-route stages with every clock gate that is not copied
but whose registers spread over more than 100 um of half-perimeter set out
on the gate lattice (``CLOCK_GATE_SPREAD_SPAN``), at a pitch of 4 um (r31a)
and 8 um (r31b). Each ran on 4 threads in a build folder of its own
(``make do-cts do-grt BUILD_DIR=build/r31a THREADS=4``, and with
``CLOCK_GATE_PITCH=8`` for r31b), beside r30's route, from a branch with
the change that the following commit brought to the flow.

Why
---

r30's route of r28 kept nearly all its last violations in one 20 um tile
(runs/r30_mended_route.rst), where 54 of the combiner's 64 side-band clock
gates stood: each of those gates clocks 107 registers spread over about
135 x 62 um, their centres nearly coincide, and the gate lattice applied
only to copied gates, of which the flow makes none.

Tree stage
----------

.. code-block:: text

                       r28 (no lattice)   r31a (4 um)        r31b (8 um)
   gates set out       0                  93, within 17.1 um 93, within 34.8 um
   after the tree      setup -357.2 ps    -370.5 ps          -352.9 ps
   after repair        setup -7.2 ps SS   +8.7 ps SS         +6.6 ps SS
                       hold +8.7 ps FF    +4.1 ps FF         +3.8 ps FF
   cells               108,701            108,970            108,911
   core_clk skew       169.5 ps           150.9 ps           152.7 ps

Global route
------------

.. code-block:: text

                       r28                r31a               r31b
   setup SS            +5.2 ps            -1.3 ps            +2.6 ps
   hold FF             +8.4 ps            +4.8 ps            +10.7 ps
   cells               109,392            109,643            109,439
   gcells over         4                  1                  0
   core_clk slew (SS)  127.9 ps, 67 over  118.5 ps, 64 over  98.5 ps, 83 over
   core_clk skew       187.5 ps           186.9 ps           173.8 ps

(gcells over capacity after the incremental routes of the stage's repairs.)

Counted on each global-route database per 20 um tile (clock nets with a
pin in the tile, clock gates, clock buffers, cell area against the tile):

.. code-block:: text

   r28   (200, 20) 341 nets, 54 gates, 102 buffers, 70.1%
         (220, 20) 310, 0, 119, 65.0%   (160, 20) 287, 0, 117, 62.9%
   r31a  (220, 20) 351 nets, 17 gates, 138 buffers, 67.8%
         (160, 20) 288, 0, 118, 63.0%   (200, 20) 278, 26, 70, 65.7%
   r31b  (220, 20) 318 nets, 5 gates, 123 buffers, 65.6%
         (160, 20) 289, 1, 118, 62.9%   (180, 20) 256, 4, 99, 65.8%
         (200, 20) 242, 7, 54, 62.6%

At 4 um the 64 gates fill a square of about 36 um and the stack moves into
the next tile. At 8 um no tile holds more than 7 gates, and the densest
tiles fall from 70% to 66% of cell area. The global router's map
(runs/congestion_r31b.png, against runs/congestion_r28.png) shows the hot
spot under the lower staging bank spread out.

.. image:: congestion_r31b.png

The flow takes the 8 um lattice for uncopied gates (``CLOCK_GATE_PITCH``
8, ``CLOCK_GATE_SPREAD_SPAN`` 100). Its cost at global route is 2.6 ps of
setup and 16 more clock pins over 60 ps at SS, with the worst clock slew
29 ps lower.

Detailed route of r31b
----------------------

r31b's global route was then routed in detail on 12 threads
(``make do-route BUILD_DIR=build/r31b THREADS=12``), alone on the machine
but for one local run of the function groups on 4 cores in its first
pass, to compare its passes with r30's. The violations after pass 1 are
counted per 20 um tile from the router's report, as in r23 (side-band
region x 100 to 250 um, y 0 to 75 um):

.. code-block:: text

   pass   r30 (r28's tree)          r31b
   0      38.7 min   50,677         39.7 min   49,760
   1      54.7 min    8,145         53.5 min    7,803

   after pass 1    side-band region   naming VDD or VSS   densest tiles
   r30             3,481              1,378               (200, 20) 868, (180, 20) 547, (220, 20) 397
   r31b            3,327              1,339               (180, 20) 523, (220, 20) 509, (200, 20) 410

The lattice takes the densest tile after pass 1 from 868 to 523
violations, and the region's count a little lower; the passes take as
long as r30's. The route was stopped early in its third pass (1 h 43 min in)
so that the working session could land; whether it converges where r30
stalled is not known. The tree and global route of r31b are what the flow
now builds from r28's placement (on 4 threads; the flow's default is 8,
which may place the repair buffers differently).
