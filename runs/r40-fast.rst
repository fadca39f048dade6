r40-fast: first layout of the 1 GHz grade l2dl_fast
===================================================

The speed grade went through the flow of release 1.2 unchanged, with its
core period of 1,000 ps as the only difference from ``l2dl``: ``make
handoff LEVEL=l2dl_fast`` at six threads on commit 18a1e50, then ``make
signoff-level LEVEL=l2dl_fast`` on the same layout, started on commit 00422ad
(the checks' make files were read again at ecf6006 while it ran, which added
the drop-in LEF check; flow inputs unchanged).
The RTL was ``l2dl``'s, with the register file quiet for 32 cycles.

Synthesis at 1,000 ps gave 50,598 cells (13,474 um2) against 50,545 at
1,176 ps. Its own estimate missed the period by 65.7 ps on the descriptor
writer's ring address (``u_desc_writer.cur_ring`` through a full-adder chain
to ``rw_addr_q``), and it reported the clock missed by 5.9%. Placement met
setup on estimated wires but for ``m_axi_wready`` (-17.5 ps), the tree stage
ended at -55.3 ps at func SS before the routed repair, and the routed and
repaired layout ended at +33.5 ps at func SS and +5.1 ps of hold at FF in
the layout tool's own timing, with no router violation.

Worst path by group
-------------------

``make paths`` times the worst setup path of each group at SS in the func
mode, on placement parasitics up to the tree and on the final SPEF. The
first column is ``l2dl``'s released layout (release 1.3, final DEF
d9f7d27d…) timed at 1,000 ps with the same script, which is where the grade
would have started from its layout. Depth counts the cells from the
launching register, SLVT those of them in SLVT.

.. list-table::
   :header-rows: 1

   * - Group
     - ``l2dl``'s layout at 1,000 ps
     - Placed
     - Tree
     - Final (depth, SLVT)
   * - MAC subheader step (walker registers)
     - -59.0 (30, 15)
     - 69.1
     - 45.4
     - 45.6 (24, 11)
   * - SNOW 3G FSM
     - -0.4 (22, 1)
     - 98.0
     - 87.9
     - 95.2 (19, 1)
   * - AES rounds
     - -49.2 (23, 2)
     - 53.1
     - 55.1
     - 65.9 (21, 0)
   * - Cipher control
     - -72.9 (25, 4)
     - 68.6
     - 35.1
     - 47.6 (23, 11)
   * - Keystream into the XOR (xor_align)
     - -103.4 (24, 5)
     - 16.6
     - -8.3
     - 47.4 (22, 15)
   * - Descriptor RAMs' pointers
     - -86.6 (28, 15)
     - 29.0
     - 10.8
     - 49.3 (23, 10)
   * - Descriptor writer
     - -94.8 (33, 26)
     - 2.4
     - -0.7
     - 49.6 (24, 16)
   * - Buffer read bus (macro reads)
     - 445.8 (4, 0)
     - 489.6
     - 465.7
     - 466.8 (5, 0)
   * - Macro writes
     - -63.6 (27, 16)
     - 132.2
     - 97.1
     - 133.9 (21, 10)
   * - ``m_axi_wready``
     - -140.1 (13, 3)
     - -17.5
     - -32.2
     - 40.3 (9, 4)
   * - Other AXI inputs
     - -12.6 (8, 0)
     - 138.6
     - 93.6
     - 46.4 (8, 0)
   * - AXI outputs
     - -1.4 (7, 3)
     - 101.5
     - 60.0
     - 71.1 (7, 5)
   * - Stream inputs
     - 124.8 (7, 0)
     - 197.2
     - 153.3
     - 148.3 (4, 0)
   * - ``s_axis_tready``
     - -21.8 (8, 3)
     - 66.0
     - 24.7
     - 37.6 (10, 6)
   * - ``hresetn`` to ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - 88.9 (4, 4)
     - 76.3
     - 76.3
     - 78.3 (4, 4)
   * - Crossings into ``core_clk``
     - 47.8 (24, 1)
     - 315.3
     - 192.8
     - 141.3 (18, 1)
   * - Crossings into ``hclk``
     - 750.6 (5, 0)
     - 770.5
     - 762.5
     - 760.9 (5, 0)

The released layout misses 1,000 ps by 140.1 ps, on ``m_axi_wready`` into
the egress skid registers, against the plan's estimate of about 127 ps.
Synthesized at 1,000 ps, the same RTL is mapped about six levels shallower
on the loops (the walker step from 30 to 24, the descriptor writer from 33
to 24) and the write-ready path from 13 to 9, and the layout's repair after
the tree took the rest. Every group ends positive, so no group had a cause
to fix: no SLVT rule, placement change, macro clock change or RTL change
was made for timing. The reset paths to the AHB outputs keep +78.3 ps of
their 176 ps, with the reset bound at 1,176 ps (S-1).

Sign-off
--------

``signoff run signoff/l2dl_fast.toml --only slack,electrical,clocks`` first,
then the whole run through ``make signoff-level``::

    PASS  slack        42 of 42 items passed, 171 s
    PASS  clocks       16 of 16 items passed, 494 s
    FAIL  bench        15 of 16 items passed, 272 s
            fail run/test=short_reset,...: BENCH FAIL short_reset, case pulse phases, hclk 4.0 ns,
            cycle 43134: no pulse under a transfer in quarter 1 of the core cycle
    PASS  power        4 of 4 items passed, 698 s
    PASS  ir           2 of 2 items passed, 798 s
    figures: bench_block_cycles=9315 synth_cells=50585 die_area_um2=26949 ... power_mw=72.918
      period_ns=1 setup_slack_ns=0.038134 hold_slack_ns=0.005024
    SIGNOFF FAIL l2dl_fast (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record

Timing passed in both modes at every corner: +38.1 ps of setup at SS and
+5.0 ps of hold at FF. The bench failed on one run, the pulse sweep, whose
``hclk`` periods of 4, 6 and 10 ns are whole multiples of the 1.0 ns core
period, so that no pulse could fall in every quarter of the core cycle.
Coverage, mutants and the gate-level runs failed on the same run. The
record had no row for the level. Both are mended for run r41: the grade's
sweeps run at 4.1, 6.1 and 10.1 ns, with a 17.4 ns sweep for the quiet
count (Interface of l2dl, section Resets).

Workload power is 72.92 mW against ``l2dl``'s 62.38 mW (+16.9%), of which
the macros draw 53.32 mW, and the static drop is 0.59%. 60,901 cells were
placed (60,286 at ``l2dl``), 5.7% of them SLVT.

Every own check passed but the readback of the exported constraints::

    func   SS     setup      38.1      33.2    -4.9  exact FAIL

Sign-off's worst setup path is the input ``m_axi_wready``. With the exported
constraints the worst is ``s_axis_tready``, at +33.2 ps against +51.2 ps
with the committed ones: the committed output delay counts from the
reference register's clock pin, and the timer credits the 18.0 ps of clock
path that the launching register (``u_core_reset_sync.stage2_n``) shares
with it, which a number in the exported file can't carry. At ``l2dl`` the
input paths were the worst in both files, so the check never met the case.
The check now lets an output path at the file's own corner read worse by
up to the reference register's early-to-late spread (35.0 ps here) while the
inputs stay exact and nothing may read better (commit df5bf4c), and passes
on this layout.

The model arcs (1,724, at most 0.15 ps optimistic) and the drop-in LEF
check against ``l2dl``'s LEF passed. This layout is not the released one:
run r41 lays the grade out again with its own RTL.
