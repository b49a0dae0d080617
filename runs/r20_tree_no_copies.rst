r20: tree stage without the clock-gate copies, to global route
===============================================================

Trial run r20 took the tree stage of fc40d61 (the same as r16's) with
``CLOCK_GATE_SPAN=1000``, so that no clock gate is copied, on r9's
placement (``3_place.odb`` of ``build/ogm``, RTL 7d9483d), through the
tree and global-route stages on 4 threads in ``build/cts_trial3``
(``make do-cts do-grt BUILD_DIR=build/cts_trial3 THREADS=4
CLOCK_GATE_SPAN=1000``). It was not routed in detail.

Why
---

Detailed routing of r9's tree (no copies) reached 3 violations after its
eighth pass in about 2 h 50 min (passes of 40, 45, 32, 21, 9, 13, 8 and 3
minutes on 10 threads); that of r13's tree (504 copies), in r14, took 47,
81, 77, 43, 13, 15, 12 and 73 minutes for the same passes and ended after
6 h 15 min. A route of that length does not fit in a working session with
the ECO and sign-off after it, and a route of r16's tree (r13's with the
test enable buffered again) started at 22:33 ran its first pass at r14's
pace (30% after 4 min 35 s, against 5 min 01 s) and was stopped after
12 minutes. This trial asks what the copies buy at global route.

Figures
-------

Clock drivers (cells driving a clock net) per 10 x 10 um tile, from the
tree stage's database (a short odb script, not committed):

.. code-block:: text

   run           clock drivers   densest tiles             tiles with 40 or more
   r9  (build/ogm)     2,455     97, 65, 44, 41, 41             5
   r16 (copies)        3,856     90, 85, 78, 66, 63, 63         16
   r20 (no copies)     2,455     96, 65, 44, 42, 40             6

In r16's densest tile (x 120 to 130 um, y 20 to 30 um) stand 31 of the
64 side-band groups' first gates, 32 BUFx16f root buffers of their trees,
each driving two leaf buffers, 19 leaf buffers (about 13 registers each)
and 8 leaf buffers of the main tree.

Tree stage and global route (the stages' own reports, SS):

.. code-block:: text

                           r16                    r20
   after the tree
   setup WNS               -7.7 ps                -14.2 ps
   hold WNS at FF          -16.6 ps               -10.0 ps
   clock slew              88.6 ps, 37 over       88.2 ps, 47 over
   clock skew              112.2 ps               160.9 ps
   cells                   92,891                 90,889
   at global route
   setup WNS               -0.4 ps                -3.6 ps (TNS -6.3 ps)
   hold WNS at FF          +12.0 ps               -6.2 ps
   clock slew              96.5 ps, 93 over       114.9 ps, 394 over
   clock latency           445.8 to 569.7 ps      463.9 to 627.5 ps
   clock skew              123.9 ps               163.6 ps
   slew violators          5                      about 40 (worst 501 ps
                                                  at scan_out_buffer_0/A)
   cells                   93,285                 91,563

Result
------

Without the copies the clock crowding returns to r9's (the densest tiles
are r9's, with 1,401 fewer clock drivers than r16), but the clock slew at
global route is 114.9 ps with 394 pins over, against r16's 96.5 ps and 93:
the copies are what brought the clock slew down, and they bring the
crowding that doubles the router's passes. Routing r20 was not started:
its clock slew would leave the clocks group further from closing than
r15's. The next trial (r21) keeps the copies and sets the gates out so
that no two share a lattice point, which the spreading of r16 did not
achieve (its stacks' grids overlapped).
