r31-recovery4: every weak driver sized at placement, hold margin 5 ps throughout
==================================================================================

The fourth recovery run, at commit 5730cb5: ``make signoff FLOW_THREADS=6`` in a build folder of its own.
Two changes, from runs r29 and r30:

- Every cell whose output transition is over 100 ps at placement takes the
  next drive of its own kind (same function, footprint family and threshold
  voltage), not the registers alone: 6,062 cells (1,922 scan flops, 1,316
  inverters, 625 ``OAI22``, 413 ``NAND2``, 367 ``OR3``, 306 buffers and
  others). Placement's slew repair then inserted 3,836 buffers (4,982 in
  r30).
- Hold margin 5 ps after the tree and after global routing, as in the rounds
  on extracted wires.

Result
------

::

    SIGNOFF FAIL l2dl (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Both goals are met: ``placed_cells`` 60,369 (at most 61,000) and
``power_mw`` 62.35 (at most 91.63). The record check fails as it did for
every run since the baseline, since power, cell area and the excepted
endpoints moved from the figures recorded for release 1.1. Setup slack
+54.8 ps at SS, hold +5.2 ps at FF, clock skew 28.7 ps (sign-off), static
drop 0.56%, coverage 99.89% and 99.63%, mutants 29 of 30 and 19 of 20, block
cycles 9,315, SLVT 3.9%.

The own checks passed but one: the readback of the exported constraints
timed them at 46.4 ps of setup slack at SS against sign-off's 54.8 ps, with
the layout tool's SPEF, as in r28 and r29 (see r29). The clock tree check:
``core_clk`` 226.1 ps insertion and 32.6 ps skew over every register and
macro clock pin at SS; the clock-layers check passed with the macro gates.

Power by part (mW):

.. list-table::
   :header-rows: 1

   * - Part or kind
     - r27
     - r31
   * - Macros (stated 42.0 and views)
     - 84.86
     - 45.56
   * - Clock tree and clock gates
     - 4.24
     - 4.16
   * - Sequential cells
     - 9.68
     - 10.18
   * - Combinational cells
     - 3.03
     - 2.44
   * - Internal
     - 52.92
     - 13.68
   * - Switching
     - 5.13
     - 4.90
   * - Leakage
     - 1.77
     - 1.77
   * - Total
     - 101.81
     - 62.35

Added cells by class (``flow/buffers.tcl`` on the final layout):

.. list-table::
   :header-rows: 1

   * - Class
     - r27
     - r30
     - r31
   * - Setup repair
     - 4,706
     - 0
     - 0
   * - Slew and load
     - 7,850
     - 6,216
     - 5,064
   * - Slew buffers on nets of one to four loads
     - 3,780
     - 3,151
     - 2,477
   * - Hold, of which delay cells
     - 2,800, 0
     - 2,416, 336
     - 2,634, 446
   * - Hold at SRAM address, control and data
     - 727
     - 1,052
     - 1,310
   * - Hold at port registers
     - 531
     - 309
     - 271
   * - Hold at scan inputs
     - 992
     - 341
     - 353
   * - Hold at other registers
     - 550
     - 714
     - 700
   * - Clock tree (with the macro gates' clock buffers)
     - 836
     - 595
     - 698
   * - Scan enable tree and lockup latch
     - 335
     - 640
     - 640
   * - Port buffers
     - 449
     - 449
     - 449
   * - Tie cells
     - 339
     - 339
     - 339
   * - Removed by repair
     - -754
     - 0
     - 0

The cells that size up make short paths faster too, and the hold cells at
the macros' inputs rose again (1,310), where the macro gates sit behind their
clock buffers. The weakest hold figure of the recovery runs, +5.2 ps at FF,
comes from the lower margin.

What decided the next run
-------------------------

Nothing in the layout. r32 is the same layout with the hand-off SPEF written
by OpenROAD's extractor, so that the views agree with sign-off.
