r17: threshold-voltage ECO with the clock drivers swapped to SLVT (trial)
==========================================================================

Trial run r17 repeats r15's threshold-voltage ECO on the same route
(r14's ``5_2_route.odb`` and SPEF, copied to ``build/ogm_r15c``) with
``ECO_VT_CLOCK=1`` on make's command line: before the setup repair, each
buffer or gate that drives a clock net whose slowest load sees more than
60 ps at SS is swapped to its SLVT flavour (same layout), and the route's
SPEF is read again. Flow of 6541527, the commit that adds the option (after
a3d7393); the committed default stays 0, so r15 remains the recorded run.

ECO
---

.. code-block:: text

   clock drivers swapped to SLVT     22 buffers and clock gates
   setup swaps kept                  39 (62 swaps in all with the clock ones)
   clock at SS before / after        91.7 / 88.1 ps, 71 / 32 pins over 60 ps,
                                     skew 156.4 / 141.7 ps, latency max 558.6 / 543.9 ps
   hold before the hold swaps        -4.4 ps at FF (TNS -56.3 ps)
   hold swaps                        9 in one round, -0.7 ps at FF left
                                     (no cell of the last path qualified)
   final stage                       setup +5.0 ps SS, hold -0.7 ps FF (both
                                     corners in one session)

Sign-off
--------

``signoff run signoff/ogm.toml -D build=build/ogm_r15c -j 14`` (not
recorded): ``SIGNOFF OPEN``, 27 groups passed, clocks and electrical open.

.. code-block:: text

   worst slack (ns)   setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func                 0.0050     0.1903     0.2586    0.0185    0.0126    0.0013
   shift                0.8899     1.0053     1.0670    0.0185    0.0126    0.0013

   clocks      slew at TT 81.3 ps, 19 of 23,015 pins over (r15: 82.2 ps, 21)
               port skew at SS 68.5 ps, 1 of 2,297 over (r15: 71.1 ps, 19);
               at TT 62.9 ps, 1 over (r15: 64.3 ps, 1); met at FF
   electrical  882 pins over at SS, as r15

Sign-off reads hold at FF +1.3 ps where the final stage, with both corners
loaded in one session, read -0.7 ps. The one port register left over is
``u_combine/g_line[2].store[163]_reg`` (497.3 ps against a mean of
428.8 ps).

Reading
-------

Driving the clock nets harder gains little on the slew at TT (0.9 ps) but
takes port skew from 19 registers over to 1; hold at FF keeps 1.3 ps. The
slowest clock loads sit on side-band leaves whose slew comes from the wire,
which a Vt swap does not shorten. The own checks (scan flush, reset, port
skew script, floorplan) were not run on this trial.

Next
----

Make ``ECO_VT_CLOCK := 1`` the default and record a sign-off run with it.
