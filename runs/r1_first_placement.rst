r1: first placement of the full design
======================================

The whole RTL, with all 11 SRAMs and STACK_DEPTH 16, was synthesized at the
SS corner and taken through floorplan, scan swap, global placement, scan
stitching, port buffering, repair_design and detailed placement, on 6
threads (``make place``).

.. image:: place_r1.png

Synthesis and floorplan
-----------------------

.. code-block:: text

   Chip area for top module '\ogm': 20428.173740      (85,757 cells)
   die_um           260.496 x 174.960
   core_um          256.176 x 170.640
   cell_area_um2    12807.9
   macro_area_um2   7772.5
   utilization_pct  47.1

The write combiner is 55,940 of the 85,757 synthesized cells: its eight line
registers each merge three lanes into 64 bytes, and its 64 staging entries
keep address and strobes in flops. The planned size was about 50,000
instances. The instance count is therefore 1.75 times the plan, and within
the specification's limit of 100,000 cells for synthesis. It is listed as a
weakness in the README.

Scan stitching found 22,855 scan flops and made 15 chains of 1,512 or 1,513
flops on ``core_clk`` and one of 166 on ``ring_clk``.

Placement
---------

.. code-block:: text

   cells            87449
   LVT              33188 (38.0%)
   RVT              52439 (60.0%)
   SLVT             1822 (2.1%)
   setup_wns_ps     -270.8
   setup_tns_ps     -169983.6
   Design area 22876 um^2 52% utilization.

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack (ps)
   * - ``u_alloc``
     - 313
     - -270.8
   * - ``u_pending``
     - 131
     - -223.9
   * - ``u_stack``
     - 704
     - -208.0
   * - ``u_axi_wr``
     - 159
     - -105.4
   * - ``u_combine``
     - 990
     - -64.7

Cause
-----

The worst paths start at ``u_combine/comb_hold_reg``, pass through the
array-build state machine in ``u_pending``, which uses the combiner and
completion holds combinationally, then through the allocation commit and
the lane logic in ``u_alloc``, and end in ``msg_length``, ``stat_chunks``,
the run registers and the stack entries, about 20 gate levels. The hold is
used early in the decision cone instead of as the last select at the flop.
In ``u_axi_wr`` the worst paths start at ``axi_awready`` and end in the
write-index counter, and in ``u_combine`` at the line-select register and
end in the staging side-band.

Fix
---

The stage-3 units are being restructured so that ``advance`` and the holds
act only as the final enable, the build state machine registers the holds
before they steer the allocator, and the length and chunk counters move a
cycle later. The AXI ready inputs are to go into flops before the counter.
The next run judges the result against the placement bar of WNS no worse than
-62.5 ps at placement.

Not checked in this run: hold, the clock tree, routing, and the 5% derates,
which the placement script does not yet apply.
