r29: staging banks clocked a tree level early (trial, not adopted)
==================================================================

Trial r29 took r28's repaired placement (``3_place.odb`` of e101c13 with
the placement repair) through the tree and global-route stages in
``build/ogm_t`` on 3 and 10 threads, with one change to the tree stage that
was not committed: the two staging banks hang on the net that drives the
leaf buffer of their nearest register, instead of on the leaf net itself.

.. code-block:: tcl

   set net [$best getNet]
   if {[lsearch -exact $::env(CLOCK_EARLY_SRAMS) [[$iterm getInst] getName]] >= 0} {
     foreach driver [$net getITerms] {
       if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
         set net [[[$driver getInst] findITerm A] getNet]
       }
     }
   }
   $iterm connect $net

with ``CLOCK_EARLY_SRAMS`` naming ``u_combine/u_stage_bank_lo/u_macro``
and ``u_combine/u_stage_bank_hi/u_macro``.

Why
---

The mended combiner drives the banks' ``wd_in`` from the bank write
register, with no logic between, and in r28 the tree stage put 557 hold
buffers in front of those pins (its worst hold path before repair,
-152.4 ps at FF, ended at ``u_stage_bank_lo/u_macro/wd_in[252]``). A bank
clock that arrives one buffer ahead of the registers that write it gives
that margin back, and ``wd_in`` has setup to spare now that a register
drives it.

Figures
-------

Hold buffers in front of ``wd_in`` were counted on each tree stage's
database with a short odb script (not committed).

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
   * - Banks clocked from
     - ``clknet_leaf_105``, ``clknet_leaf_122``
     - ``clknet_5_24__leaf``, ``clknet_5_31__leaf``
   * - Tree stage before repair, hold FF
     - -152.4 ps (bank ``wd_in``)
     - -116.3 ps (``u_passthru_in``)
   * - Hold buffers in front of ``wd_in``
     - 557
     - 423
   * - Tree stage after repair, setup SS / hold FF
     - -7.2 / +8.7 ps
     - -7.2 / -17.5 ps (hold repair stopped: "Unable to repair all hold
       checks within margin", worst at ``u_pending/u_gather1/u_macro/addr_in[5]``)
   * - Global route before repair, setup SS / hold FF
     - -319.3 / -118.5 ps
     - -205.0 / -61.9 ps
   * - Global route after repair, setup SS / hold FF
     - +5.2 / +8.4 ps
     - -7.2 / -1.7 ps
   * - Cells at global route
     - 109,392
     - 108,841
   * - Clock slew SS, pins over, skew
     - 127.9 ps, 67, 187.5 ps
     - 131.4 ps, 85, 152.6 ps
   * - Gcells over capacity after the incremental route
     - 4
     - 10

Result
------

One buffer level gives back about 35 ps, not the 70 ps that the banks'
50 ps hold time and the margins ask, so most ``wd_in`` pins still take a
hold buffer (423 of 512). The trial ends global route with setup and hold
slightly negative and more gcells over capacity, so the change was not
adopted. Clocking the banks two levels early, or from a leaf chosen by the
write register's own clock arrival, has not been tried.
