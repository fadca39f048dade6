r16-signoff: the whole sign-off from a clean checkout
=====================================================

The locked limits now give 12,000 block cycles for one AES-CTR engine and add
the frozen outline (26,949 um2) as a goal, so the pending list was emptied at
commit e049116. A fresh clone of that commit, with an empty build folder,
ran ``FLOW_THREADS=8 make signoff``: synthesis to GDS and views in about
14 minutes, the whole sign-off in 32 minutes, then the project's own checks.
The command closed with::

   PASS  ir           2 of 2 items passed, 1921 s
   PASS  goals        2 of 2 items passed, 0 s
           pass bench_block_cycles: 9315 (at most 12000)
           pass die_area_um2: 26949 (at most 26949)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS l2dl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the own checks with::

   RESET_X PASS: 8 control outputs known
   SLVT_SHARE PASS: SLVT 2.4% of cells, at most 25%
   OUTLINE PASS: aspect 4.000, utilization 52.16%
   GRADE_SDC PASS: 2 modes carry the grade
   CLOCK_LAYERS PASS: 0 nets off their layers or unbuffered
   CLOCK_TREE PASS: insertion at most 350 ps and skew at most 80 ps on every clock
   SCAN_SHIFT PASS: 16 chains of 741 to 741 flops shifted 997 bits each
   RESET_X PASS: 8 control outputs known

The lock check reported n/a because the clone lay outside the project's
folder, where the locked copy is found. ``signoff lock`` in the project's
folder at the same commit gave ``LOCK PASS``. The SLVT share is taken on the
synthesized netlist by this target (1.5% on the final netlist in run r14).

The layout is the same as r14 to the last figure, since the flow runs with a
fixed thread count and the RTL and scripts did not change. The recorded
figures therefore stand, and ``--record`` was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - Limit
   * - Setup slack, SS / TT / FF (ps)
     - 108.3 / 126.4 / 136.5
     - 0
   * - Hold slack, worst scene (ps)
     - 10.1 (shift FF)
     - 0
   * - Worst clock slew at TT (ps)
     - 35.1
     - 60
   * - Worst data slew at SS (ps)
     - 104.4
     - 120
   * - Static drop, worst rail (%)
     - 1.30
     - 3
   * - Insertion and skew at SS (ps)
     - 240.5, 32.1
     - 350, 80
   * - Block cycles, workload
     - 9,315
     - 12,000
   * - Die area (um2)
     - 26,949 (328.32 x 82.08 um)
     - 26,949
   * - Cells at synthesis, placed cells
     - 50,620, 70,720
     - 
   * - Lines and branches covered (%)
     - 99.89, 99.72
     - 90
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 14 of 20

The RTL check proved 11,857 of 11,860 registers. The other three,
``u_tb_buffer.west_length[1]`` to ``[3]``, rest on 64 random runs of 20,000
cycles; their cause is in the verification notes.
