r11: ECO stage on r9's route, every net routed again
=====================================================

Run r11 takes r9's routed database (RTL 7d9483d, flow b379e5d with the
leaf names of 5381f29) through the ECO stage of 1c51c2e, in which the
detailed router routes every net again instead of only the nets on
changed cells (``ECO_ROUTE := all``). Everything before the ECO stage is
r9's. The stage ran on 10 threads with nothing else beside it
(``make do-eco do-final do-clock-picture do-gds BUILD_DIR=build/ogm
THREADS=10``).

Why every net
-------------

In r10 the incremental route (only the nets on new, resized or moved
cells cleared) stopped three times, each in its third pass, with DRT-1231
on pins of nets that the repair had not touched (runs/r10_eco.rst). The
installed router raises that error when none of a pin's access points
lies inside the region that a pass is routing. The router computes its
pin access afresh in each session, and a net that keeps its wires from an
earlier session can enter a pin at a point that the new access points do
not include; clearing the failing register's nets removed the stop at that
pin in r10 and the router stopped at another. This reading fits what r10
showed but is not proven. A full route needs no kept wire, at the price of
the router's full time (r9: 3 h 09 min).

The repair
----------

The repair is r10's to the cell, as the stage repeats exactly at 10
threads: 93 clock drivers upsized to BUFx24, 120 BUFx16f clock repeaters
on 60 clock nets still over 60 ps, 41 slew buffers on 74 nets and 3
resized cells (repair_design), setup from -142.4 ps (with the repeaters'
new nets on wire-load estimates) to +5.9 ps with the 5 ps margin (274
cells resized, 210 of them by threshold flavour, 3 cloned, 1 pin swap),
12 hold buffers (-8.6 to +4.3 ps at FF). Legalization moved 468 cells,
597 um in all, 18.9 um at most. The stage then cleared 93,747 wires.

Detailed routing
----------------

.. code-block:: text

   pass   violations   time (min)   memory peak (GB)
   1        45,532       33           42.1
   2         7,721       48           47.4
   3         5,692       37
   4           705       37
   5           214       19
   6           148       18
   7            79       15
   8            73       48
   9            71       36
  10            stopped at 68, 40% through, after 14 minutes

(r9's full route: 44,761, 7,320, 5,552, then 0 after the ninth pass.)
The third pass, where the incremental route of r10 stopped three times,
ran through. The peak of 47.4 GB (log of the stage) left about 1 GB of
the machine's 48.3 GB, with no swap used.

From the eighth pass on, the router ran its guide-tile passes, and each
used about one core: the eighth took 56 min 42 s of processor time in
48 min 02 s, the ninth 41 min 02 s in 36 min 09 s, which suggests that one region's work held
each pass, while the violations fell by a few a pass (the ninth's 71: 25
metal spacing, 24 end-of-line keep-out, 11 shorts, 7 cut spacing on V3 and
V4, 4 end-of-line, on M2 to M5). The router writes its violation report
only at its end, so where they lie was not read. The run was stopped in
its tenth pass, about five hours after the router began, for want of
time. r11 has no routed ECO database, no final views and no sign-off; the
figures of the base remain r9's.

What the run showed
-------------------

- A full route of the ECO's placement passes the point where each
  incremental attempt of r10 stopped, which supports the kept-wire reading
  of DRT-1231 without proving it.
- It converges more slowly than r9's full route of the base placement
  (0 after nine passes, 3 h 09 min): 71 violations after nine passes
  that took 4 h 51 min by the router's own times. The differences are
  the ECO's 468 changed cells, among them
  120 BUFx16f repeaters placed at computed points and legalized; whether
  the last violations lie at those cells is not known.

What the next run needs
-----------------------

- The ECO stage now has the router write its violations after every pass
  (``-drc_report_iter_step 1``, as the route stage does), so that a stalled
  route shows where it stalls; read that report before changing the
  stage's placement of repeaters.
- The route of the stage takes five hours or more on 10 threads and the
  whole machine's memory; it should start first and alone.
- An incremental route would save most of that time if the kept wires
  that enter a pin off the new access points were found and cleared
  beforehand; this has not been tried.
