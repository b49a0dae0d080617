r32: detailed route, ECO and final views of the mended RTL
==========================================================

Run r32 takes r31b's global route (RTL e101c13, the 8 um gate lattice of
commit 83738aa, built on 4 threads) through detailed routing, the ECO
stages and the final views on 12 threads: ``make route THREADS=12`` on a
build folder that held r31b's checkpoints (their stage signatures matched
the committed sources, so no earlier stage ran again), then
``make gds THREADS=12``, alone on the machine.

Detailed route
--------------

The router ran to its end with no violation left, in 2 h 40 min (peak
47.8 GB, with up to 3 GB in swap). Violations after each pass and the pass
times, with r30's route of r28's tree beside them:

.. code-block:: text

   pass   r32                        r30 (r28's tree, stopped)
   0      49,760   27.0 min          50,677   38.7 min
   1       7,803   37.5 min           8,145   54.7 min
   2       5,619   28.1 min           6,257   42.5 min
   3         440   17.7 min             645   44.5 min
   4         108    8.7 min             409   38.4 min
   5          40    6.4 min             312   32.3 min
   6          12   14.9 min             259   32.0 min
   7           1   12.4 min             252   32.5 min
   8           1    3.0 min           (stopped)
   9           0    4.4 min

Counted per 20 um tile from the router's reports, the last violations
stayed in the side-band region, spread over four tiles instead of one:

.. code-block:: text

   pass 3   (220, 20) 106, (180, 20) 81, (160, 20) 71, (200, 20) 31
   pass 4   (160, 20) 44, (180, 20) 40, (220, 20) 19, (200, 20) 4
   pass 5   (180, 20) 24, (160, 20) 15, (220, 20) 1
   pass 7   one metal spacing on M4 at (229.4, 24.0) um, a side-band
            clock net against VDD

r31b's first pass took 39.7 min with a local run of the function groups
beside it; here, alone, 27.0 min.

The routed database has 1,393,809 um of wire and 1,477,309 vias, and no
antenna violation (the kit's technology LEF states no antenna rule). On
its extraction (``report_stage route``):

.. code-block:: text

   [ogm] route
   slow  setup_wns_ps     -5.0  hold_wns_ps     20.4
   fast  setup_wns_ps    266.5  hold_wns_ps     -3.2
   cells            109439
   clock        sinks   slew_ps over_limit latency_min latency_mean latency_max   skew_ps
   core_clk     26055     102.4        52     428.4     503.8     612.6     184.1
   ring_clk       201      27.5         0     115.3     118.5     121.6       6.3

Setup is 7.6 ps worse than at global route (+2.6 ps) and hold at FF
13.9 ps worse (+10.7 ps); both are left to the ECO stages.

Port budgets on the extracted clock
-----------------------------------

The first attempt at the ECO chain (``make gds THREADS=12``) read the
route's SPEF after the SDC, as every stage after routing then did. The ECO
stage ended at setup +10.0 ps at SS and hold -0.8 ps at FF, but the next
stage, reading the same database, found setup -76.1 ps and hold -24.7 ps
and made 697 hold swaps. The SDC's port budgets count from the register
whose clock arrives nearest the mean (``at_mean_arrival``), chosen when
the SDC is read; with no parasitics loaded that choice is made on clock
nets without wire, and after the ECO stage's clock swaps it fell on
``u_combine/g_side[47].stored[12]_reg``, whose extracted arrival is
540.8 ps against a mean near 500 ps. The chain was stopped in its metal
ECO stage, and the stages after routing now read the SPEF, then the SDC,
then the SPEF again (commit 7dc2cfb). Read so, the ECO stage's database
(probe session on ``5_3_eco_placed.odb``) counts from
``u_passthru_out/q[460]_reg`` at 498.2 ps and reads setup -33.6 ps at SS
and hold +4.5 ps at FF. The detailed-route stage's own report above was
made the old way.

ECO stages
----------

``make gds THREADS=12`` again, from the ECO stage:

.. code-block:: text

   eco_before         setup -37.9 ps SS, hold +0.9 ps FF (TNS -2,336.9 ps)
                      36 clock drivers and 20 port-register clock cells to SLVT
                      (latest port register 64.3 ps after their late mean)
                      5 setup swaps (102 endpoints)
   eco_vt_setup       setup +6.5 ps SS, hold +4.5 ps FF, 61 swaps written
   eco_route          read again: setup +10.0 ps SS, hold +4.5 ps FF; no hold swap
   eco_metal round 1  40 clock nets over 50 ps at TT, 79 repeaters; 7 signal
                      nets over 320 ps, 12 repeaters; 8 setup swaps;
                      184 cells new, resized or moved, 321 nets to route
                      placed: setup +7.2 ps SS, hold +4.0 ps FF,
                      core_clk slew 96.0 ps SS with 3 pins over 60 ps

The metal ECO route of round 1 stopped twice on a pin without an access
point (DRT-1231, ``u_combine/g_side[55].stored[18]_reg/SE`` and
``u_combine/g_side[16].stored[5]_reg/SE``; each time that cell's nets were
cleared and the route started again). Its third start left:

.. code-block:: text

   pass 0   6,230 violations   8.4 min
   pass 1   2,802              8.4 min
   pass 2   2,740              21 s
   pass 3   2,673              12 s
   pass 4 to 64   2,673        no time

The 2,673 are spread over the die (the busiest 20 um tiles (200, 20) 198,
(220, 20) 111, (180, 20) 105; 1,302 shorts, 833 end-of-line keep-outs;
M2 to M5 mostly); 824 of them name a net of the round and 85 a supply
net. The stage wrote ``5_7_eco_metal_route_failed.odb`` and stopped the
chain, as r26's round had. Why the router spends no time on them from its
fifth pass on was not found. The flow now sets ``ECO_METAL := 0``: both
metal ECO rounds pass their input on, and the final stage reads the
threshold-voltage ECO's database.

Final stage and sign-off
------------------------

With ``ECO_METAL := 0`` the metal ECO stages passed their input on
(each extracted and timed it again: setup +10.0 ps SS, hold +4.5 ps FF),
``eco_metal_vt`` found no failing hold path and swapped nothing, and
the final stage filled the rows and extracted (setup +10.0 ps SS, hold
+4.5 ps FF, 109,439 cells; core_clk slew 98.6 ps at SS with 26 pins over
60 ps, skew 169.0 ps). GDS streaming took about 6 minutes.

The whole sign-off run (``signoff run signoff/ogm.toml -D build=build/ogm
-j 12 --out build/signoff/ogm``, sources of 08840dc, 34 min) ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   FAIL  lock         1 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  crossings    9 of 9 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 560 s
   PASS  gatesim      24 of 24 items passed, 566 s
   PASS  power        4 of 4 items passed, 594 s
   OPEN  electrical   7 of 13 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 616 s
   PASS  slack        39 of 39 items passed, 619 s
   PASS  corners      11 of 11 items passed, 619 s
   PASS  macros       23 of 23 items passed, 648 s
   PASS  drc          3 of 3 items passed, 746 s
   PASS  ir           2 of 2 items passed, 823 s
   PASS  rtl          7 of 7 items passed, 1119 s
   PASS  routing      6 of 6 items passed, 1314 s
   PASS  exceptions   3 of 3 items passed, 2055 s
   PASS  constrained  19 of 19 items passed, 2055 s
   FAIL  clocks       13 of 16 items passed, 2056 s
   PASS  sdc          21 of 21 items passed, 2057 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       12 of 20 items passed, 0 s
   SIGNOFF FAIL ogm (not signed off): 24 passed; failed: lock, clocks,
   record; open: electrical, goals; not applicable: frozen, antenna,
   rebuilt, levels, faults

Items that failed or stayed open:

.. code-block:: text

   lock        signoff/ogm.limits.toml differs from the locked file (the
               locked outline is now 51,440 um2 at RTL freeze e101c13)
   clocks      port_skew/func/SS/core_clk: 69.0 ps (at most 62.5),
               u_axi_wr/axi_wdata[330]_reg/CLK at 397.9 ps, mean 466.9 ps;
               1 of 2373 port registers over
               slew/func/TT and slew/shift/TT: 73.4 ps (at most 60),
               u_pending/value_index_q[7]_reg/CLK; 13 of 26245 pins over
   electrical  slew at SS 177 pins, TT 55, FF 92 (func and shift alike),
               worst u_combine/g_side[5].u_side_gate/u_icg/SE 547.7 ps
               (at most 320)
   goals       die_area_um2 51439 (at most 44566 in the project's old copy)
   record      figures recorded from r18 (synth_cells 79121 against 96098,
               die 44566 against 51439, wire 1.189e6 against 1.394e6 um)

Figures: setup slack +6.96 ps, hold slack +4.49 ps (worst over corners
and modes), IR drop 1.28% (8.97 mV on VDD), power 61.1 mW, clock skew
158.2 ps, port skew 69.0 ps, wire 1,393,810 um, 109,700 timed endpoints,
580 excepted. The drc group ran the deck on 107 of the die's 532 windows
(the command's own draw). The project's copy of the locked limits was
then renewed from the lock, the die-area pending row dropped, and the
clock slew, port skew and electrical misses written as pending rows with
their reasons.

The project's own checks of ``make signoff`` were then run one at a time on
the final database (``make check CHECK_ODB=build/ogm/6_final.odb``,
``make dft_checks``, ``make port_skew``, ``make latency``): all pass. The
floorplan check passes, the scan flush shifts all 16 chains (26,239
flops), the four-state reset check passes, SLVT is 2.8% of 109,439 cells,
the field latency is 7 cycles, and the port skew script reads 57.2 ps at
``u_axi_wr/axi_wdata[330]_reg`` against the mean over the 2,362 core_clk
port registers (485.6 ps); sign-off counts the same register against the
mean over all registers (466.9 ps) and reads 69.0 ps. The ECO revision was
not built.

Second sign-off run (r32b) on the renewed limits and pending rows, which
also renewed runs/signoff.csv (``signoff run signoff/ogm.toml -D
build=build/ogm -j 12 --record --out build/signoff/ogm_r32b``, sign-off
configuration of 0a81f8e, same final views, 36 min):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 700 s
   OPEN  clocks       13 of 16 items passed, 2160 s
   SIGNOFF OPEN ogm (not signed off): 26 passed; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items are those of the first run, now on their pending rows;
every figure equals the first run's.
