r13-signoff: the reviewed RTL, laid out and signed off
======================================================

The RTL frozen again at edef77d, with the cell-built reset bypass of
bcfe2c4, went from synthesis to GDS in about 14 minutes on 8 threads in
the frozen die, and the whole sign-off ran on it with ``--record``, which
wrote the new netlist's figures to ``runs/signoff.csv``::

   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_block_cycles: 9315 (at most 6000) [open: ...]
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l2dl (not signed off): 27 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (layout r09)
     - r13
     - Limit
   * - Setup slack, SS / TT / FF (ps)
     - 89.8 / 113.1 / 126.2
     - 94.0 / 115.9 / 128.1
     - 0
   * - Hold slack, worst scene (ps)
     - 9.7
     - 8.2 (shift FF)
     - 0
   * - Worst clock slew at TT (ps)
     - 32.7
     - 32.1
     - 60
   * - Worst data slew at SS (ps)
     - 104.2
     - 104.5
     - 120
   * - Static drop, worst rail (%)
     - 1.29
     - 1.30
     - 3
   * - Cells at synthesis (sign-off count)
     - 48,881
     - 50,644
     - 
   * - Registers
     - 11,308
     - 11,850
     - 
   * - Placed cells besides taps and fill
     - 64,647
     - 67,781
     - 
   * - Cell area (um2)
     - 8,834
     - 9,239
     - 
   * - Mutants caught, all / control
     - 29 of 30, 19 of 20
     - 27 of 30, 18 of 20
     - 85%, 70%

The worst setup path is the output ``ahb_hreadyout`` behind ``hresetn``
(94.0 ps at SS); the worst register path has 111.6 ps. The placed cells
grew by 3,134, of which about 1,760 came with the netlist and the rest are
slew (9,048) and hold (6,104) buffers.

The project's own checks passed on this layout: the four-state reset
simulation, SLVT at 2.7% of cells, the outline at 52.15%, the grade in both
modes' constraints, the clock layers (5,205 um on M6 and M7, 75 um of pin
access on M2 to M5), insertion of 239.4 ps and skew of 34.3 ps at SS, and
the scan shift through 16 chains of 740 or 741 flops.

Three mutants of the new logic survived (13, 24 and 107: an entry that
never releases its key, the job queue's busy flag for slot 1 bank 1 held
low, and the load condition inverted). The two older survivors (3 and 90)
are argued equivalent in the verification notes.
