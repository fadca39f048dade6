r08-signoff: whole sign-off of the r07 layout
=============================================

The whole sign-off command ran on the r07 layout after the testbench gained
the checks that catch the surviving mutants, with nothing else running on
the machine. It took 16 minutes. Every check passed except the block-cycle
goal, which is on the pending list, so the verdict is OPEN::

   PASS  slack        42 of 42 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 341 s
   PASS  clocks       16 of 16 items passed, 977 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 931 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_block_cycles: 9315 (at most 6000) [open: ...]
   SIGNOFF OPEN l2dl (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func and shift, SS / TT / FF (ps)
     - 106.3 / 125.0 / 135.4
     - 0
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - 28.3 / 16.5 / 8.6
     - 0
   * - Mean core_clk latency at SS (ps)
     - 211.6
     - 350
   * - Clock skew (ps)
     - 21.0
     - 80
   * - Worst clock slew at TT (ps)
     - 34.7
     - 60
   * - Worst data slew at SS (ps)
     - 103.7
     - 120
   * - Static drop, VDD and VSS (%)
     - 1.30
     - 3
   * - Power on the workload (mW)
     - 101.9
     -
   * - Lines / branches covered (%)
     - 99.89 / 99.71
     - 90
   * - Mutants caught, all / control (%)
     - 96.7 / 95.0
     - 86.7 / 70
   * - Router and DRC markers
     - 0 / 0
     - 0

The project's own checks (``make checks``) passed on the same layout: the
four-state reset simulation on the RTL and the final netlist, SLVT at 0.9%
of cells, the 4:1 outline with 51.3% starting utilization, the grade in
both modes' constraints, the clock layers, insertion of 247.3 ps and skew
of 25.2 ps at SS with the grade's derates over every register and macro
clock pin, and the scan shift through 16 chains of 706 or 707 flops.

Not run: the DRC deck checked 60 of the die's 297 windows, as the command
does for a die of this size, and the SRAMs are black boxes in DRC and LVS.
Their timing, power and drop rest on typical-only views and are estimates.
