r06-signoff: ports buffered, slew on the scan enable tree
=========================================================

This layout adds a buffer at every port (216 inputs, 232 outputs) and keeps
10% of each slew limit in hand in repair. Port buffers, structure, timing,
clocks, routing, DRC, LVS, IR drop and power passed in the full sign-off run.
The slew limit failed on more pins than in r05::

   fail slew/func/SS: 12 pins over; worst scan_enable_buffer_0_124/A 0.1242 ns (at most 0.12), u_hdr_walker.beat[4][60]$_DFFE_PP_/SE 0.1238 ns (at most 0.12)

The layout step reported no slew miss on the same database. Both modes hold
scan_en by case analysis, and the layout step's timer gives nets under a
constant no slew, so neither the margin nor the repair reached the scan
enable tree. With the case analysis lifted in a session of its own, the
same extracted database showed the misses (130.2 ps at
``scan_enable_buffer_0_124/A``, 129.9 ps at
``u_hdr_walker.beat[4][60]$_DFFE_PP_/SE``). Sign-off checks these nets
whatever the constant, so the tree, routing and ECO stages now lift the
case analysis on scan_en for their slew repair and set it again before
timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup slack, worst scene (ps)
     - 107.4
     - 106.3
   * - Hold slack, worst scene (ps)
     - 9.0
     - 10.8
   * - Mean core_clk latency at SS (ps)
     - 213.9
     - 210.8
   * - Clock skew (ps)
     - 23.8
     - 20.5
   * - Worst clock slew at TT (ps)
     - 36.2
     - 35.5
   * - Pins over the slew limit
     - 1
     - 12
   * - Ports without a buffer
     - 50
     - 0
   * - Placed cells
     - 74,267
     - 74,935
   * - Static IR drop, VSS
     - 1.30%
     - 1.30%
   * - Router and DRC markers
     - 0 / 0
     - 0 / 0

The run took 23.5 minutes and wrote its figures to ``signoff.csv``.
``bench_block_cycles`` stayed at 9,315 against a limit of 6,000; the layout
does not change it.
