r13: tree stage with clock-gate copies, to global route
=======================================================

Run r13 is a trial of the tree stage on r9's placed database (RTL 7d9483d,
``3_place.odb`` of the flow of b379e5d), in a build folder of its own
(``build/cts_trial``), through the tree stage and global route with
``make do-cts`` and ``make do-grt do-congestion`` on 4 threads. It ran
beside r12's ECO route, which held about 43 GB, so about 2 GB of the
router's memory went to swap while it ran. It was not routed in detail.

The change
----------

Two changes to the tree stage, both from r9's and r11's findings:

- The 64 side-band groups of the combiner overlap (each gate clocks 107
  registers over about 148 x 70 um, all in the same region), so each
  gate's tree spanned the region and all their tops met near its centre,
  where r9's route left its last violations. A clock gate whose registers
  spread over more than ``CLOCK_GATE_SPAN`` = 80 um of half-perimeter is
  now copied: its registers are halved along the longer side of their box
  until each part lies within that span, and each part beyond the first
  gets a copy of the gate with the same clock, enable and test enable,
  placed at the centre of its registers. 90 of the 141 gates were copied,
  504 copies in all (645 gates).
- A clock net still over the slew limit after the tree builder is halved
  as before, but each new buffer goes halfway between the driver and the
  centre of its half of the loads, not at that centre, so that it halves
  the wire from the driver too (as the ECO stage's repeaters did on r9's
  route).

Figures
-------

Register clock pins, from the stage's own report (``report_clock_network``,
SS, estimated clock wires on M3 up to the tree, global-route parasitics at
global route), against r9 at the same stages:

.. code-block:: text

   stage          run   slew_ps over_60ps latency_min latency_max  skew_ps
   tree only      r9      88.2     27       462.7       647.9       185.2
   tree only      r13     88.2     37       444.9       543.6        98.7
   tree stage     r9      88.2     40       462.1       644.8       182.6
   tree stage     r13     88.6     37       442.4       540.3        97.9
   global route   r9     129.4    294       465.7       740.2       274.4
   global route   r13     97.0     98       432.1       583.5       151.4

Timing (worst slack; setup at SS, hold the worse of SS and FF):

.. code-block:: text

   stage          run   setup_ps  hold_ps  hold_tns_ps  cells
   tree stage     r9     -15.4     -9.6      -32.2      90,971
   tree stage     r13     -7.1    -16.6      -39.2      92,717
   global route   r9     -10.3    -22.8      -60.6      92,968
   global route   r13     +0.7     -3.3       -3.3      93,454

The tree builder split 22 clock nets (79 in r9). Global route left no gcell
over capacity in either run. On the congestion map (runs/congestion_r13.png
beside runs/congestion_r9.png) the gcells above 90% of their capacity fell
from 1,416 to 746 and the mean use from 0.639 to 0.628; the densest
10 x 10 um tiles hold about 100 clock cells in both runs, since the 64
copies of each part of the side-band region still stand at one centre.
The bus layers moved little: the write data still takes M2 and M3 for 70%
of its guides.

What it decides and what it does not
------------------------------------

At global route the trial halves the skew and cuts the clock pins over the
limit from 294 to 98, and meets setup; it is the tree stage for the next
full run. Whether the router converges faster on it, and what the clock
figures are on routed wires, has not been run. The copies' clock pins are
new clock-gate sinks of the tree; sign-off has not run on this tree.
