r23: detailed route of r21's tree, stopped for want of session time
====================================================================

Run r23 routed r21's global route (``4_cts.odb``, ``5_1_grt.odb`` of
``build/cts_trial4``: r9's placement, RTL 7d9483d, the tree stage of
003722b with the split gates on a 4 um lattice) with the detailed-routing
stage (``make do-route BUILD_DIR=build/ogm_r23 THREADS=10``), nothing else
heavy beside it, to measure whether the thinned clock crowding shortens the
router's passes.

Passes
------

From the router's log (elapsed time, violations after the pass, peak
memory), against r14's route of r13's tree and r9's route (no copies), all
on 10 threads:

.. code-block:: text

   pass   r9                 r14                r23
   0      40:37   44,761     47:12   47,052     43:48   48,254
   1      45:01    7,320     81:28    7,809     66:39    7,346
   2      32:06    5,552     77:31    6,170     58:06    5,814
   peak   42.4 GB            44.4 GB            41.7 GB (to pass 2)

Where the violations of pass 1 lie (the router's report after pass 1, in
20 x 20 um tiles; the side-band region taken as x 100 to 250 um, y 0 to
75 um):

.. code-block:: text

   run    violations   in the side-band region   naming VDD or VSS   densest tiles
   r9        7,320          3,597                      1,245         608, 500, 479
   r14       7,809          3,791                      1,416         390, 357, 339
   r23       7,346          3,217                      1,414         267, 265, 264

Result
------

The lattice cut the second pass from 81 to 67 minutes and spread its
violations (densest tile 267 against 390); the third took 58 minutes
against r14's 78. Both stay well above r9's (45 and 32 minutes). The
route was stopped in its fourth pass, 2 h 52 min after it began, so that
the session could land; r14 needed about three hours more after its
third pass. No ECO, final view or sign-off exists
for r23; the recorded figures stay r18's.
