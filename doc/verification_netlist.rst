Farmington-OGM netlist checks
=============================

These checks cover what the sign-off command does not measure on the
implemented block: a shift through every scan chain, unknown values on the
control outputs after reset, the share of SLVT cells and the standard-cell
utilization. The scripts are in ``scripts/`` and the Make targets in
``scripts/checks.mk``. Each script prints a ``PASS`` or ``FAIL`` line for
every item it checks and exits non-zero on any failure, including a missing
input, a tool error or a line that it cannot read.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes
   * - ``scan_flush``
     - ``NETLIST``, ``SCAN_LIST``
     - ``REPORT_DIR/scan_flush.txt``, bench in ``DFT_WORK/scan``
   * - ``reset_x``
     - ``NETLIST``
     - ``REPORT_DIR/reset_x.txt``, bench in ``DFT_WORK/reset``
   * - ``vt_share``
     - ``FINAL_ODB``
     - ``REPORT_DIR/vt_share.txt``
   * - ``dft_checks``
     - all of the above
     - all of the above

``NETLIST`` defaults to ``build/ogm/6_final.v``, ``FINAL_ODB`` to
``build/ogm/6_final.odb``, ``REPORT_DIR`` to ``build/ogm/reports``,
``SCAN_LIST`` to the chain list that the scan stitch writes
(``build/ogm/reports/scan_chains.txt``) and ``DFT_WORK`` to ``build/ogm_dft``.
``DFT_JOBS`` (4) sets the compile jobs of the scan bench, ``RESET_CYCLES``
(400) the ``core_clk`` cycles simulated after reset and ``SLVT_LIMIT`` (35)
the SLVT bar in percent. The targets build nothing: you make the netlist
and the database first. To check another netlist, give its path, for
example ``make scan_flush NETLIST=build/ogm_dft/place.v``.

Both simulations take the ASAP7 RVT TT cell models from the kit in place.
At run time ``scripts/gate_netlist.py`` writes a copy of the models that the
netlist uses under the bench folder, renamed for the L and SL flavours, since
the kit has Verilog models for RVT only. The SRAM macros take the models in
``tb/models``. The simulators read a copy of the netlist without the
instances that connect nothing (tap cells, fillers and decaps), which the
script counts against the parsed netlist.

Scan flush
----------

``scripts/scan_flush.py`` first traces every chain in the netlist. It walks
back from ``scan_out[i]`` through buffers, the AND gate that holds
``scan_out[i]`` at 0 while ``scan_en`` is 0 (one input of which must come
from ``scan_en`` through buffers), inverters and the SI pin of each SDFH flop
until it reaches a port, which must be ``scan_in[i]``. It fails
when a chain ends elsewhere, meets any other cell, or mixes clocks (each
flop clock is traced through buffers and clock gates to ``core_clk`` or
``ring_clk``), when a scan flop is on no chain or on two, and when the chains
differ from ``SCAN_LIST`` in clock, length or flop order. Give
``SCAN_LIST=`` to skip the comparison with the list.

It then builds a bench with Verilator and shifts random words into all
chains with ``scan_en`` and ``test_mode`` at 1, first on ``core_clk`` alone
and then on ``ring_clk`` alone, so that a flop on the wrong clock breaks its
chain. Each domain shifts for its longest chain plus 128 cycles. Every SDFH
drives QN, so a chain of *n* flops and *k* inverters delivers the bit from
*n* edges earlier, inverted when *n* + *k* is odd; the script takes *n* and
*k* from the trace and checks every output bit that has passed through the
whole chain. On a mismatch it reports the shift length and inversion that
do explain the output, if any.

Verilator is a two-state simulator, and the kit's flop models drive their
outputs from UDPs in the active region, where a flop on a gated clock can see
its neighbour's new value. The bench therefore replaces the SDFH, DFFHQN,
DFFASRHQN and ICG families with the behavioural models in
``scripts/scan_cells.v``; the combinational cells stay the kit's.

Reset check
-----------

``scripts/reset_x.py`` runs Icarus Verilog, a four-state simulator, on the
kit's cell models, UDPs included, with a delay of 10 ps added at the flop
outputs for the same reason as above. Every flop and SRAM word starts
unknown; the script checks that the first SDFH output in the netlist is
still X before the first clock edge. Both resets are low from time 0 and
both rise after four ``ring_clk`` cycles, the minimum for both together in
*Farmington-OGM interface specification*, section Resets, which is also
longer than the eight ``core_clk`` cycles of the core reset. The clocks run
at 800 MHz and 100 MHz. Valids and data inputs are 0, and ``axi_awready``,
``axi_wready`` and ``cpl_ready`` are 1.

The control outputs are the scalar outputs whose names end in ``valid``,
``ready`` or ``frame``; the script fails if ``fld_ready``, ``axi_awvalid``,
``axi_wvalid``, ``axi_bready``, ``cpl_valid``, ``chk_ready`` or
``ring_out_frame`` is not among them. Each is sampled 0.3 ns after every
``core_clk`` edge, and any X or Z after the reset release is a failure. Data
outputs are not checked.

SLVT share and utilization
--------------------------

``scripts/vt_share.tcl`` runs in ``openroad`` on a database. It counts the
standard cells by the flavour at the end of the master name (``_L``, ``_R``,
``_SL``), leaving out macros, tap cells and fillers (CORE SPACER, which
includes the decaps), and fails when SLVT is above ``SLVT_LIMIT`` percent of
them or when a counted cell has no flavour in its name. It also prints the
standard-cell utilization, the cell area with taps over the core area less
the macro area, and the utilization with macros, which is the measure that
the floorplan sets to 47%.

Results on the placed netlist
-----------------------------

The routed netlist does not exist yet, so the checks were run on the placed
design: ``openroad`` wrote ``build/ogm_dft/place.v`` from
``build/ogm/3_place.odb`` with ``write_verilog``, 87,328 instances including
6,373 tap cells and 11 SRAMs. Run times are wall-clock on the shared
development machine with 4 jobs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run time
   * - Scan flush
     - PASS: 16 chains, 23,024 flops; chains 0 to 14 on ``core_clk`` with
       1,523 or 1,524 flops, chain 15 on ``ring_clk`` with 166; no inverters
       on the scan path; order equal to the chain list; 129 or 130 bits
       checked at each output
     - 232 to 292 s over five runs, of which 220 to 270 s is the Verilator
       build and 3 s the shift
   * - Reset check
     - PASS: all seven control outputs known from the first sample after
       the first ``core_clk`` edge (0.925 ns) through 399 cycles after the
       release
     - 52 to 56 s: about 25 s compile, 30 s simulation
   * - SLVT share
     - PASS: 80,944 cells, LVT 40.1%, RVT 57.5%, SLVT 2.5%
     - 3 s
   * - Utilization
     - standard cells 41.8% of the core less macros (14,614.5 um² over
       42,723.8 um² less 7,772.5 um²); 52.4% with macros, against the 47%
       set at floorplan
     - (same run)

Results after global routing
----------------------------

The checks were run again on run r4 after global routing, on the RTL of
3bc56f3, with the chains restitched leaf by leaf after the clock tree and
4,400 hold buffers in place. ``openroad`` wrote the netlist from
``5_1_grt.odb``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run time
   * - Scan flush
     - PASS: 16 chains, 23,042 flops; chains 0 to 13 of 1,525 flops, chain
       14 of 1,526, chain 15 on ``ring_clk`` of 166; order equal to the
       restitched chain list
     - 284 s
   * - Reset check
     - PASS: all seven control outputs known from 0.925 ns
     - 55 s
   * - SLVT share
     - PASS: 90,978 cells, LVT 37.8%, RVT 59.3%, SLVT 2.9%
     - 3 s
   * - Utilization
     - standard cells 45.6% of the core less macros, 55.5% with macros
     - (same run)

Seen to fail
------------

Each check was run once on a bad input made for the purpose.

- Scan flush, one scan input rewired: in a copy of ``place.v`` the SI of
  ``u_combine/g_side[57].stored[5]_reg`` (flop 700 of chain 3) was connected
  to the output of flop 698, so flop 699 drops out of the chain. The run
  printed ``FAIL trace: 1 of 23024 scan flops are on no chain, first
  u_combine/g_side[56].stored[18]_reg`` and ``FAIL list: chain 3 is 1523
  flops on core_clk in the netlist, 1524 on core_clk in
  ../ogm/reports/scan_chains.txt`` and exited 1. The shift itself passes on
  that copy, since the shorter chain still shifts.
- Scan flush, one scan enable tied low: in another copy the SE pin of
  ``u_combine/g_side[46].stored[98]_reg`` (flop 401 of chain 5) was tied to
  ``1'b0``. The trace passed and the shift printed ``FAIL shift: chain 5 on
  core_clk: 60 of 129 bits wrong, first at cycle 1523; 1524 flops expected,
  no shift explains its output`` and exited 1, with the other 15 chains
  passing.
- Scan flush, a scan_out gate without scan_en: in a copy of the netlist of
  the clock-tree database of run r6, input B of ``scan_out_gate_3`` was
  connected to the chain net on its input A. The run printed ``FAIL trace:
  chain 3: gate scan_out_gate_3 does not have exactly one input from
  scan_en`` and ``FAIL trace: 1525 of 23042 scan flops are on no chain``.
  The unchanged netlist of the same database passed the trace, the
  comparison with the chain list and the shift of all 16 chains (238 s).
- Reset check, ``cpl_valid`` flop without reset: in a copy of ``place.v``
  the D pin of ``u_complete/cpl_valid_reg`` was connected to its own QN, so
  the flop keeps its unknown start. The run printed ``FAIL cpl_valid:
  unknown in 399 of 399 cycles after reset, first at 42175 ps as x`` and
  exited 1, with the six other outputs passing.
- SLVT share: with ``SLVT_LIMIT=2`` on ``3_place.odb`` the script printed
  ``FAIL vt share: SLVT is 2.5% of 80944 cells, above 2.0%`` and exited 1.
  With a database path that does not exist it printed ``FAIL vt share: ...
  is missing`` and exited 1.

What was not run
----------------

None of the checks has run on the netlist after detailed routing yet. The shift runs at zero
delay, so it shows the chain connections and the shift-mode logic, not scan
timing, which sign-off covers in the ``shift`` mode. The SRAM models are
behavioural, and only the idle reset sequence above is simulated.
