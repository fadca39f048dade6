r10-signoff: whole sign-off of the r09 layout
=============================================

The whole sign-off command ran on the r09 layout, alone on the machine, in
16 minutes. Every check passed except two::

   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_block_cycles: 9315 (at most 6000) [open: ...]
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 8834.3, recorded as 9389.1 (within 188)
           fail wire_length_um: 6.3e+05, recorded as 6.6207e+05 (within 1.32e+04)
   SIGNOFF FAIL l2dl (not signed off): 27 passed; failed: record; open: goals

The record check holds the main figures to ``runs/signoff.csv``, which
still held r06's. The layout changed on purpose in r09, so the placement,
routing, slack, clocks, power and drop figures were recorded again with
``--record`` on the same layout and the file committed. The block-cycle
goal stays on the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (layout r07)
     - r10 (layout r09)
     - Limit
   * - Setup slack, SS / TT / FF (ps)
     - 106.3 / 125.0 / 135.4
     - 89.8 / 113.1 / 126.2
     - 0
   * - Hold slack, worst scene (ps)
     - 8.6
     - 9.7
     - 0
   * - Mean core_clk latency at SS (ps)
     - 211.6
     - 180.8
     -
   * - Clock skew (ps)
     - 21.0
     - 25.7
     -
   * - Worst clock slew at TT (ps)
     - 34.7
     - 32.7
     - 60
   * - Worst data slew at SS (ps)
     - 103.7
     - 104.2
     - 120
   * - Static drop, worst rail (%)
     - 1.30
     - 1.29
     - 3
   * - Placed cells besides taps and fill
     - 74,958
     - 64,647
     -
   * - Cell area (um2)
     - 9,363
     - 8,834
     -

The project's own checks passed on the r09 layout: the four-state reset
simulation on the RTL and the final netlist, SLVT at 3.4% of cells, the
4:1 outline with 51.3% starting utilization, the grade in both modes'
constraints, the clock layers (3,900 um on M6 and M7, 59 um of pin
access), insertion of 213.8 ps and skew of 29.6 ps at SS with the grade's
derates, and the scan shift through 16 chains of 706 or 707 flops.

Not run: the DRC deck checked 60 of the die's 297 windows, and the SRAMs
are black boxes in DRC and LVS with typical-only timing views.

After the figures were recorded, the whole sign-off ran again on the same
layout at commit e8013a5, with the same figures::

   PASS  record       16 of 16 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN l2dl (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
