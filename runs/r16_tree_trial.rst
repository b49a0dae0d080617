r16: tree stage with the test enable buffered and the gate copies spread
=========================================================================

Trial run r16 took the committed tree stage of 446a2d5 on r9's placement
(``3_place.odb`` of ``build/ogm``, RTL 7d9483d, same SHA-256 as r13's
input) through the tree and global-route stages, 4 threads, in
``build/cts_trial2``. It was not routed in detail, so no sign-off figure
comes from it.

Changes against r13's tree stage
--------------------------------

- The copies of the clock gates share the original gates' test enable, and
  r14's route had 797 SE pins over the 320 ps slew limit (worst 2,336 ps).
  repair_design leaves nets under case analysis alone, so the tree stage now
  lifts the case on ``scan_en`` and ``test_mode`` while repair_design
  buffers their nets after the copies are made, then restores it as the
  functional SDC sets it. The global-route and ECO stages' repair_design
  does the same.
- Gates of split groups whose centres lie within 10 um of one another are
  set out on a 4 um grid about their mean (556 gates), so that the copies
  of the 64 overlapping side-band groups no longer stand at one point.

Results
-------

After the tree (``cts_summary.txt``, ``cts_clocks.txt``, ``cts_electrical.txt``):

.. code-block:: text

                          r13 (same placement)   r16
   setup WNS at SS         -7.1 ps               -7.7 ps
   hold WNS at FF          -16.6 ps              -16.6 ps
   core_clk slew (SS)      88.6 ps, 37 over      88.6 ps, 37 over
   core_clk skew           97.9 ps               112.2 ps
   slew violators          698 (306 SE pins)     16 (0 SE pins)
   cells                   92,717                92,891

At global route (``grt_summary.txt``, ``grt_clocks.txt``, ``grt_electrical.txt``):

.. code-block:: text

                          r13                    r16
   setup WNS at SS         +0.7 ps               -0.4 ps (TNS -0.4 ps)
   hold WNS at FF          -3.3 ps               +12.0 ps
   core_clk slew (SS)      97.0 ps, 98 over      96.5 ps, 93 over
   core_clk latency        432.1-583.5 ps        445.8-569.7 ps
   core_clk skew           151.4 ps              123.9 ps
   slew violators          596 (591 SE pins)     5 (4 SE pins)
   overflow                0                     0 (1 gcell left to the
                                                 detailed router after
                                                 repair; worst usage 0.97)
   cells                   93,454                93,285

Clock cells (cells that drive a clock net) in the densest 10 x 10 um tiles
of the global-route database, counted by a one-off odb script: 90, 83, 78,
66, 64 in r13 and 90, 85, 78, 66, 63 in r16, at the same tiles (x 120 and
150 um, y 20 um; x 230 um, y 10 to 50 um). Spreading the gates did not thin
them: the tiles are filled by the tree builder's leaf buffers of the 64
overlapping side-band groups, whose registers are interleaved across the
region, not by the gates.

Reading
-------

Buffering the test enable takes the slew violators at global route from 596
to 5 and the worst hold at FF from -3.3 to +12.0 ps, and the skew falls to
123.9 ps. Clock slew is unchanged (93 pins over 60 ps at SS), and the dense
clock tiles where r14's router met its last violations are unchanged, so a
route of this tree would likely meet the same crowding. Thinning them needs
the side-band groups' registers placed by group (or fewer, larger gated
clusters), a placement change that has not been tried.

Not run
-------

Detailed route, ECO, final views and sign-off of this tree: a full route
takes about 6 h 15 min on this machine (r14), more than was left in the
session.
