r2: stage-3 holds moved to the final enable
===========================================

Run r2 is the full flow through placement (``make place``, 8 threads) on
commit ee66caa, which takes the combiner and completion holds out of the
decision cone of the array-build state machine and the allocator, as the
record of r1 proposed. The write back end is that of b6fc2ca.

.. image:: place_r2.png

.. code-block:: text

   cells            81154
   LVT              32310 (39.8%)
   RVT              46809 (57.7%)
   SLVT             2035 (2.5%)
   utilization_pct  52.4
   setup_wns_ps     -150.3
   setup_tns_ps     -1596.1

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - WNS (ps)
     - -270.8
     - -150.3
   * - TNS (ns)
     - -170.0
     - -1.6
   * - Failing endpoints
     - 2,297
     - 67
   * - Placed cells
     - 87,449
     - 81,154

.. list-table:: Failing endpoints by unit in r2
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack (ps)
   * - ``u_axi_wr``
     - 1
     - -150.3
   * - ``u_pending``
     - 30
     - -78.9
   * - ``u_alloc``
     - 36
     - -16.4

The one AXI endpoint is ``head_done``, the marker tracking that decides when
the B responses of a message are complete. Its path starts at the output
skid register, goes through the combiner's line-ready logic and then about
twelve levels of AO and OA gates that compare the marker position with the
response count. The ``u_pending`` endpoints start at the stage-3 record's
level (``u_lookup/s3_level``) and end in the build start flags
(``stop``, ``single_valid``, ``entry_valid``, ``pair_wait``), because the
decision that a message end has runs to build still reads the record's own
run end.

Next: register the marker compare in ``u_axi_wr`` (the B accounting can react
a cycle later without cost), and decide the build start one cycle after the
message end from the registered run count. Both are RTL changes. Hold, the
5% derates and clock-tree effects were not checked in this run.
