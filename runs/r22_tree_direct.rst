r22: split gates driving their registers themselves, tree stage only
=====================================================================

Trial run r22 took r21's tree stage with ``CLOCK_GATE_DIRECT_SINKS=16``
(``make do-cts BUILD_DIR=build/cts_trial5 THREADS=4
CLOCK_GATE_DIRECT_SINKS=16``) on r9's placement. Where a split gate's tree
ends in at most 16 loads, its root and leaf buffers were removed, the loads
hung on the gate's own net and the gate became ``ICGx4`` of its flavour.

.. code-block:: text

                           r21                    r22
   gates driving directly  0                      263 (1,013 tree cells removed)
   clock drivers           3,863                  3,074
   densest tiles           71, 47, 47, 46         49, 40, 38, 36
   tiles with 40 or more   9                      2
   clock slew after tree   88.6 ps, 37 over       125.9 ps, 2,792 over
   clock latency           443.4 to 539.0 ps      392.9 to 539.0 ps
   clock skew              95.6 ps                146.1 ps
   setup / hold (FF)       -6.9 / -16.1 ps        -7.3 / -16.1 ps

The tree stage's split of long clock nets, which runs after this step,
halved only 16 nets (28 buffers), so most directly driven nets stayed over
the slew limit; why the split did not take them was not read. The global
route of this run was stopped at its start. The option stays in the flow,
off by default (``CLOCK_GATE_DIRECT_SINKS := 0``).
