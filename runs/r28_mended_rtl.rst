r28: the mended RTL from an empty build folder to global route
===============================================================

Run r28 builds the RTL with the seven function mends (RTL of e101c13) with
``make grt`` in an empty build folder (``build/ogm``). Its first attempt
ran on 8 threads from 944121f, the second from place onwards on 12 threads
at e101c13 with the placement repair of the commit after it. It was not
routed in detail, because a detailed route of a design this size takes
longer than the rest of the working session (r26: 4 h 03 min for 80,850
placed cells; r28 places 96,790).

Synthesis and floorplan
-----------------------

.. code-block:: text

   [ogm] cells 14834 um2, macros 8475 um2, core 272.59 x 181.44 um
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 276.912 185.760 ) um
   Chip area for top module '\ogm': 23115.572040   (96,109 cells)

The combiner's twelve line registers and bank write register take it from
48,848 to 65,505 synthesized cells, and the chunk queue SRAM is now a
256 x 128 (16.72 x 84 um) in place of a 256 x 64. At the specification's
47% starting utilization the die grows from 257.904 x 172.800 um to
276.912 x 185.760 um, over the locked outline of 44,566 um2 (a pending
row). The chunk queue stands in the type table's column from the north
edge down, two halos east of the east descriptor bank, which the taller
macro would otherwise overlap. Scan stitches 26,239 flops in 16 chains.

Placement
---------

The first attempt's global placement (9 min from scan to a placed
database after 14 min of timing-driven passes) left the placement bar
missed:

.. code-block:: text

   cells            96788
   setup_wns_ps     -69.8
   setup_tns_ps     -2489.3
   u_axi_wr/port_open_reg -> line_ready -> u_combine/line_busy[3]_reg  -69.83
   u_lookup/s3_level[1]_reg -> bld_alloc_addr[47] -> u_pending/walk_array[47]_reg  -57.44
   chk_valid -> u_alloc/chk_ready_reg  -49.40

The placement stage had no timing repair, since global placement had always
met the bar on the earlier RTL (r9: +18.6 ps). It now runs
``repair_timing -setup`` before legalizing. On a copy of the same global
placement that took the worst slack to +4.7 ps with 2 buffers and 18
resizes (14 of them threshold swaps), and the second attempt placed with it.

Clock tree
----------

The tree stage (no gate copied) starts far short, at the enables of the
combiner's line clock gates, whose clock pins are a tree level ahead of the
registers that drive the enables, and at the staging banks' write data,
which the bank write register now drives straight:

.. code-block:: text

   tree       slow setup -357.2 ps   hold -150.5 ps   fast hold -152.4 ps
              u_combine/line_busy[0]_reg -> g_line[9].u_line_gate/u_icg/ENA  -357.23
              hold worst u_combine/u_stage_bank_lo/u_macro/wd_in[252]   -152.43
   repaired   slow setup -7.2 ps     hold +19.6 ps    fast hold +8.7 ps
              2,604 hold buffers, 108,701 cells
   core_clk   26,055 sinks, slew 151.9 ps (15 pins over), skew 169.5 ps

Of the hold buffers, 557 stand in front of the two staging banks' ``wd_in``
pins (a short odb script over the tree stage's database, not committed).
On the earlier RTL the tree stage needed 23 hold buffers for 17 endpoints
(r9), with logic between the line registers and the banks.

Global route
------------

The first attempt's global route stopped in its timing repair with an
error of the global router:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (351, 231) usage=65535 limit=3300
   Error: global_route.tcl, 82 GRT-0228

The usage of 65,535 on an edge whose limit is 3,300 reads as a count that
went below zero in the incremental route. The second attempt, from the
repaired placement, passed the same step. Its figures:

.. code-block:: text

   initial    slow setup -319.3 ps  hold -130.4 ps   fast hold -118.5 ps
   repaired   slow setup +5.2 ps    hold +25.0 ps    fast hold +8.4 ps
              461 setup endpoints, 400 hold endpoints, 345 hold buffers
              109,392 cells; 4 gcells over capacity after the incremental route
   overflow   0 (H and V) after the first route
   core_clk   slew 127.9 ps (67 pins over), latency 453.7 to 641.1 ps, skew 187.5 ps
   electrical 2 pins over 320 ps, worst u_combine/g_line[8].u_line_gate/u_icg/SE 364.3 ps
   write_data bus   M2 35%, M3 30%, M4 16% of its guide length

.. image:: congestion_r28.png

The congestion map shows the same two warm regions as on the earlier RTL:
west of the staging banks, where the line registers stand, and south of
them, where the side-band registers are.

What this leaves
----------------

- The design reaches global route with setup and hold met on global-route
  parasitics and no overflow. Detailed routing has not been started.
- The 557 hold buffers at the staging banks sit in the warm region west of
  the banks. Trial r29 clocks the banks a tree level earlier.
- The clock slew at global route (127.9 ps, 67 pins over) needs the metal
  ECO stages after routing, as on the earlier RTL.
- The global router's error in the first attempt was not reproduced or
  reduced to a case.
