Runs
====

One row per run of the flow on the full design. Timing is at the SS corner
(0.63 V, 100 C) at 1.25 ns, with placement parasitics and ideal clocks up
to the clock tree. Area is the standard-cell area that OpenROAD reports,
without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r1
     - working tree between 9b30ec8 and b6fc2ca (back end not yet committed)
     - placement
     - -270.8
     - -170.0
     - not run
     - not run
     - not run
     - 87,449
     - 22,876 (52% of the core with macros)
   * - r2
     - ee66caa
     - placement
     - -150.3
     - -1.6
     - not run
     - not run
     - not run
     - 81,154
     - 22,416 (52.4% of the core with macros)

Each run that decided something has a record beside this table, named after
the run.
