r19: detailed route of r16's tree, stopped in its first pass
=============================================================

Run r19 started the detailed-routing stage of this flow
(``make do-route BUILD_DIR=build/ogm_r19 THREADS=10``) on r16's global
route (``4_cts.odb``, ``5_1_grt.odb`` and ``route.guide`` copied from
``build/cts_trial2``: r9's placement, RTL 7d9483d, the tree stage with the
test enable buffered again and the gate copies spread), to route the tree
that closes the electrical slew at global route.

Its first pass ran at r14's pace:

.. code-block:: text

              r14 (r13's tree)          r19 (r16's tree)
   10%        1 min 12 s, 13.7 GB       1 min 08 s, 13.7 GB
   20%        2 min 44 s, 22.9 GB       2 min 33 s, 22.9 GB
   30%        5 min 01 s, 11,856 viol.  4 min 35 s, 11,751 viol.

r14's route took 6 h 15 min to its end (47, 81 and 77 minutes for its
first three passes), which with the ECO, final, stream and sign-off stages
(about an hour) does not fit in the working session that remained. The run
was stopped after 12 minutes, with nothing written. r20 and r21 look for
the cause of the route's length at global route instead
(runs/r20_tree_no_copies.rst).
