r37-dual: first layout of the derivative l2dl_dual
==================================================

The derivative, with two AES engines, went through the flow of release 1.2
unchanged but for its own outline and pins: ``make handoff LEVEL=l2dl_dual``
at six threads, then ``make signoff-level LEVEL=l2dl_dual`` (commits 2533bda
and later, whose flow inputs are those of this run). Its first synthesis gave
59,799 cells (7,457 um2) against 50,545 for ``l2dl``, with the second
engine's 269 registers.

The outline was first sized by the floorplan's rule, which rounds the die
height up to whole rows: 345.6 x 86.4 um. The floorplan check then failed::

    FAIL floorplan utilization 0.497 against 0.52

since the next row down, 84.24 um, already holds the area at 52.35%. The run
was stopped at the tree and the outline frozen at 336.96 x 84.24 um (commit
2533bda). Placement then met setup (worst +8.4 ps on estimated wires), and
the stages ended with +35.4 ps of setup at SS and +5.0 ps of hold at FF on
the layout tool's extraction, with no router violation.

The whole sign-off passed every check but the record, which had no row for
the new level yet::

    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_block_cycles=4707 synth_cells=59799 die_area_um2=28386 core_area_um2=27480 cell_area_um2=9429.8
      wire_length_um=5.9949e+05 power_mw=65.446 period_ns=1.176 setup_slack_ns=0.042596 hold_slack_ns=0.007493
    SIGNOFF FAIL l2dl_dual (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and view check passed: clock tree 225.0 ps of insertion and
28.1 ps of skew for ``core_clk`` at SS over 12,058 sinks with the 31 macro
clock pins, SLVT 3.2% of the cells, 16 chains of 758 and 759 flops shifted
through, outline 4.000 and 52.35%, the exported constraints within 3 ps of
sign-off, and the models' arcs at most 0.15 ps optimistic against the
block's own. The static drop is 0.82% on VDD and 0.72% on VSS. The bench's
block cycles are 4,707, against 9,315 with one engine.

Added cells by class (``flow/buffers.tcl`` on the final layout) beside
``l2dl`` in release 1.2 (run r33):

.. list-table::
   :header-rows: 1

   * - Class
     - ``l2dl`` (r33)
     - ``l2dl_dual`` (r37)
   * - Setup repair
     - 0
     - 0
   * - Slew and load
     - 5,050
     - 5,092
   * - Hold, of which delay cells
     - 2,658, 288
     - 2,944, 374
   * - Hold at SRAM address, control and data
     - 1,159
     - 1,222
   * - Hold at port registers
     - 373
     - 409
   * - Hold at scan inputs
     - 426
     - 350
   * - Hold at other registers
     - 700
     - 963
   * - Clock tree (with the macro gates' clock buffers)
     - 604
     - 631
   * - Scan enable tree and lockup latch
     - 640
     - 654
   * - Placed cells (sign-off)
     - 60,286
     - 69,907

Power by part on the workload (mW):

.. list-table::
   :header-rows: 1

   * - Part or kind
     - ``l2dl`` (r33)
     - ``l2dl_dual`` (r37)
   * - Macros (stated 42.0 and views)
     - 45.56
     - 46.64
   * - Clock tree and clock gates
     - 4.12
     - 4.18
   * - Sequential cells
     - 10.19
     - 10.76
   * - Combinational cells
     - 2.51
     - 3.87
   * - Internal
     - 13.67
     - 15.57
   * - Switching
     - 4.94
     - 6.10
   * - Leakage
     - 1.77
     - 1.78
   * - Total
     - 62.38
     - 65.45

The workload runs in 27.9 us on the derivative, so its energy is
1,824 nJ. No goal stands on the derivative's cells or power.

Of the 963 hold cells at other registers, 487 serve shift mode alone. The
263 more than in ``l2dl`` were not traced to their registers, and were not
reduced. This layout is the derivative's last: the record was written from
it (run r38).
