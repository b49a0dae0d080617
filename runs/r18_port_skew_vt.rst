r18: threshold-voltage ECO with clock and port-skew swaps on r14's route
========================================================================

Run r18 took r14's route (``5_2_route.odb`` and ``.spef`` of
``build/ogm_r14``: RTL 7d9483d, r9's placement, r13's tree, detailed
routing to the router's end) through the ECO, ECO route, ECO clean, final
and stream stages of this commit's flow in ``build/ogm_r18``
(``build/after_r18.sh``: ``make do-eco do-eco-route do-eco-clean do-final
do-clock-picture do-gds BUILD_DIR=build/ogm_r18``, 8 and 10 threads), then
through the whole sign-off run with ``--record`` and the project's own
checks.

Changes against r15
-------------------

- ``ECO_VT_CLOCK := 1`` (trial r17): the 22 clock drivers whose slowest
  load is over 60 ps at SS take SLVT.
- ``ECO_VT_PORT_SKEW := 1``: late port registers get their lowest clock
  cell that is not SLVT yet swapped to SLVT, round by round (see
  *Farmington-OGM implementation plan*, ECO stage). Lateness is judged at
  the slow corner both as the SDC's port budgets count it (latency midway
  between early and late against the mean over all the clock's registers,
  from the ``clock_arrival`` procedures that the SDC sources) and as the
  project's port skew script counts it (late arrival against the mean over
  the port registers). The scan ports are among the ports, since sign-off
  counted r17's latest port register, ``u_combine/g_line[2].store[163]_reg``,
  the head of a chain from ``scan_in``. A first version that left them out
  found 2,284 port registers and did not see that register; with them it
  finds 2,297, sign-off's count, and its first-round figure (68.5 ps)
  equals sign-off's on r17.

The ECO stage
-------------

.. code-block:: text

   before           setup -31.3 ps SS (TNS -458.7 ps), hold -8.3 ps FF
   clock drivers    22 to SLVT
   port skew        round   as the SDC counts   as the own script counts   cells to SLVT
                    1       68.5 ps             85.3 ps                   6
                    2       63.7 ps             80.0 ps                   3
                    3       57.9 ps             73.4 ps                   3
                    4       43.7 ps             57.7 ps                   0 (all within 3 levels are SLVT)
   setup repair     39 Vt swaps: -31.2 -> +5.0 ps SS
   kept             73 swaps (8 ICGx1 R to SL, 31 clock and other buffers
                    L or R to SL, the rest logic), applied to a fresh copy of the
                    route database, 0 nets without a wire
   hold swaps       19 failing paths at FF, 9 cells to a slower flavour in one
                    round: -4.4 -> +0.3 ps FF, setup kept at +5.0 ps

The port-skew step's target is 42.5 ps (the 62.5 ps limit less a 20 ps
margin); its 50 late registers were at 43.7 ps after round 4, with every
cell within three levels of them already SLVT.

Final stage (own extraction, SPEF read per corner):

.. code-block:: text

   slow  setup_wns_ps      5.0  hold_wns_ps     18.5
   fast  setup_wns_ps    265.8  hold_wns_ps      0.3
   clock        sinks   slew_ps over_limit latency_min latency_mean latency_max   skew_ps
   core_clk     22858      88.1        32     402.2     460.8     543.9     141.7

Sign-off
--------

``signoff run signoff/ogm.toml -D build=build/ogm_r18 -j 12 --record
--out build/signoff/ogm_r18``: ``SIGNOFF FAIL``, 26 groups passed. clocks
failed on the port skew pending row, which matched nothing any more (port
skew passes: row removed), and on the clock slew, which its pending row
covers; electrical open.

.. code-block:: text

   worst slack (ns)   setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func                 0.0050     0.1932     0.2587    0.0185    0.0126    0.0013
   shift                0.8899     1.0053     1.0670    0.0185    0.0126    0.0013

   port skew (func)   SS 43.7 ps, TT 48.7 ps, FF 50.2 ps (at most 62.5), 0 of 2,297
                      over (r15: 71.1 ps SS, 19 over)
   clock slew         81.342 ps at TT (at most 60), 19 of 23,015 pins over,
                      worst u_combine/g_side[3].stored[0]_reg/CLK (r15: 82.2, 21)
   electrical         882 slew pins at SS, worst 2.227 ns at
                      u_combine/g_side[5].u_side_gate/u_icg/SE (as r15)
   ir, power          1.22% (8.55 mV) on VDD; 63.7 mW
   routing, drc, lvs  pass (router_violations 0, drc 0 outside the stock classes)

With the port skew row removed, a second whole run on the same views
(``signoff run signoff/ogm.toml -D build=build/ogm_r18 -j 8 --record --out
build/signoff/ogm_r18b``, 33 min) ended ``SIGNOFF OPEN``: 26 groups passed,
clocks (14 of 16 items, the clock slew in both modes) and electrical open,
figures as above; it wrote runs/signoff.csv again with the same values.

Hand-off views: ``make do-views BUILD_DIR=build/ogm_r18`` wrote the
abstract, netlist, GDS, SPEF, pin order (2,215 pins), a timing model per
corner in sessions of their own (clock-to-output rise of ``axi_wdata[0]``
at the smallest load: 545.0 ps slow, 322.3 ps fast) and the SDC of each
mode; they were not read back.

Own checks on the same views: floorplan check pass (after
``2_floorplan.odb`` was copied into the folder; the first attempt failed
for want of it), port skew script pass (52.1 ps at
``u_complete/cpl_data[6]_reg``, 0 over; r15: 80.9 ps, 48 over), scan flush,
four-state reset, SLVT share and latency as given in the README.

Open
----

- Clock slew at 19 side-band pins (81.3 ps at TT): the drivers already take
  SLVT; the wires need buffers.
- Electrical slew at the gate copies' test enable (882 pins): needs the
  tree of r16 (test enable buffered) routed.
