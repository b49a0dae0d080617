r21: tree stage with the split gates on a lattice, to global route
===================================================================

Trial run r21 took the tree stage of the commit that records it, with the
split clock gates set out on a lattice of 4 um and put back there after
the tree builder, on r9's placement (``3_place.odb`` of ``build/ogm``, RTL
7d9483d), through the tree and global-route stages on 4 threads in
``build/cts_trial4``. It was not routed in detail.

The change
----------

r16 set out each stack of split gates on a grid about the stack's mean,
with stacks formed from the first gate in name order within 10 um. On
r16's tree the densest 10 x 10 um tile still held 31 of the 64 side-band
groups' first gates and 32 root buffers. Two causes, each seen:

- the stacks' grids overlapped, since stacks formed from different first
  gates had nearby means;
- the tree builder moves clock gates toward their loads. A first run of
  this trial, with the lattice alone, ended with the gates exactly where
  r16's were; a probe of the stage printed ``g_side[12]``'s first gate at
  (120.0, 27.8) um after the lattice and legalization, and at (124.0, 22.9)
  um after ``clock_tree_synthesis``.

Each split gate now takes the free lattice point nearest the centre of its
registers (594 gates, at most 19.2 um from that centre), and after the tree
builder goes back to that point with its root buffer moved by the same
offset.

Figures
-------

Clock drivers per 10 x 10 um tile after the tree (the odb script of r20):

.. code-block:: text

   run                 clock drivers   densest tiles                tiles with 40 or more
   r16                      3,856      90, 85, 78, 66, 63, 63             16
   r21                      3,863      71, 47, 47, 46, 45, 44             9

The tile of r16's densest stack (x 120 to 130 um, y 20 to 30 um) now holds
5 gates, 4 root buffers, 20 side-band leaf buffers and 9 main-tree leaf
buffers; r21's densest (x 230 to 240 um, y 10 to 20 um) holds 49
side-band leaf buffers (about 14 registers each), 8 gates and 7 root
buffers.

.. code-block:: text

                           r16                    r21
   after the tree
   setup WNS               -7.7 ps                -6.9 ps
   hold WNS at FF          -16.6 ps               -16.1 ps
   clock slew              88.6 ps, 37 over       88.6 ps, 37 over
   clock latency           442.2 to 554.4 ps      443.4 to 539.0 ps
   clock skew              112.2 ps               95.6 ps
   at global route
   setup WNS               -0.4 ps (TNS -0.4)     -2.7 ps (TNS -3.7)
   hold WNS at FF          +12.0 ps               +0.4 ps
   clock slew              96.5 ps, 93 over       98.0 ps, 97 over
   clock skew              123.9 ps               122.0 ps
   slew violators          5                      37 (SE pins of copies,
                                                  up to 388 ps)
   overflow                0                      0
   cells                   93,285                 93,225

The global-route log of this run was overwritten in part by a second
global route started by mistake in the same folder and stopped after
10 seconds; the reports above were written by the first, which ran to its
end.

Result
------

The lattice thins the gates' crowding with clock slew, skew and timing at
r16's level; the 37 SE pins over the limit are new and their cause was not
read. Whether the route is faster was not measured: a detailed route of
this tree takes most of a working session and was not started.
