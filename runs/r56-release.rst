r56-release: release 1.8 from a clean checkout
==============================================

A fresh clone of 1eb293d (tag ``v1.8``) beside the locked limits, with
``build`` linked to an empty folder, laid out the three levels side by side
(``make -k -j3 handoff-l2dl handoff-l2dl_dual handoff-l2dl_fast``), then ran
the release run of each level in turn on that build, each followed by the
level's own checks and view checks (``make -k checks check-views`` against
the release report). CI ran on a second fresh clone of the same commit
beside the release runs. This is the first whole sign-off with the test
``stopped_core_reset`` in the bench; the records of run r55 ran the bench of
release 1.7.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
     - Verdict
   * - ``make handoff`` for the three levels, five threads each
     - 19:53
     - 404 s
     - no error in the log
   * - ``signoff run signoff/l2dl.toml --release``
     - 20:11
     - 868 s
     - ``SIGNOFF PASS l2dl: 29 passed``, goals 4 of 4, record 16 of 16
   * - ``signoff run signoff/l2dl_dual.toml --release``
     - 20:25
     - 796 s
     - ``SIGNOFF PASS l2dl_dual: 29 passed``, goals 3 of 3, record 16 of 16
   * - ``signoff run signoff/l2dl_fast.toml --release``
     - 20:40
     - 821 s
     - ``SIGNOFF PASS l2dl_fast: 29 passed``, goals 4 of 4, record 16 of 16
   * - Own checks and view checks
     - after each release run
     - 43, 54 and 48 s
     - exit 0 at every level, no ``FAIL``

Each report carries ``"release": true``. The checks not applicable are the
same at every level: frozen, antenna, rebuilt, levels and faults. Every
recorded figure of run r55 came out equal, among them (l2dl, l2dl_dual,
l2dl_fast): setup slack +26.6, +20.9 and +21.1 ps; hold slack at FF +8.5,
+6.7 and +7.5 ps; workload power 62.43, 65.34 and 73.06 mW; placed cells
59,853, 68,652 and 59,945. Coverage is 99.89% of lines at every level, and
the mutation check caught 29 of 30 (l2dl, l2dl_fast) and 30 of 30
(l2dl_dual), 18 of 20 of the control mutants at each, with the survivors of
release 1.7. Among the own checks of ``l2dl``::

    CLOCK_TREE PASS: insertion at most 350 ps and skew at most 80 ps on every clock, transition at most 60 ps on every clock net
    SCAN_SHIFT PASS: 16 chains of 744 to 744 flops shifted 1000 bits each, SE at 1 on 11904 scan flops at 3796 edges
    SPARES PASS: 884 spare cells in 61 islands
    SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.10 ps)

The build of run r55 was not kept, so the final DEFs could not be compared
byte for byte with it; every recorded figure is equal. The files of this
run, for the next release to compare against:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/final/l2dl.def``
     - 40f7eb3b5f7c84e6…
   * - ``build/l2dl_dual/final/l2dl.def``
     - 979fffcba974780d…
   * - ``build/l2dl_fast/final/l2dl.def``
     - cfcd8edadc8dff8a…
   * - ``build/synth/l2dl.v``, ``l2dl_dual``, ``l2dl_fast``
     - 90b16303…, 90b9fc11…, 3188ff87…

CI (``.ci/run`` with an empty ``HOME``) passed on the second clone in
1,029 s with the release runs beside it: model 2 s, cases 2, function 328,
function-dual 236, function-fast 205, flow 112, synth-dual 56, synth-fast 48
and the three equivalence proofs 12 to 15 s each (``11 passed, 0 failed``).

The test on the release 1.7 RTL
-------------------------------

A third clone of 1eb293d, with ``rtl/`` taken from 4c6c657 (``v1.7``) and
the bench of release 1.8, ran ``signoff run --only design,bench`` at
``l2dl_dual`` and ``l2dl_fast`` (187 and 210 s for the bench). Both fail the
bench on the run ``test=core_reset`` alone, with all 142 trials of
``stopped_core_reset`` failing:

.. code-block:: text

   l2dl_dual: stopped core reset, 142 trials: the read in flight ended OKAY in 58, the next transfer OKAY in 3 and ERROR after core_clk ran again in 139
   l2dl_fast: stopped core reset, 142 trials: the read in flight ended OKAY in 58, the next transfer OKAY in 14 and ERROR after core_clk ran again in 128
   l2dl_fast: BENCH FAIL core_reset, case stopped core reset, trial 50, read of RX_DELIV 3, core_clk stopped 5.5 ns after edge A, then read of RX_DELIV 7: read of RX_DELIV 7 ended 62.20 ns after the release (core_clk running from 54 ns) with OKAY and 0x00008007, the core is in reset and this is the value from before the reset

With the run at ``l2dl`` made when the test was added (Verification,
section Release 1.8), the test fails on the release 1.7 RTL at every level.

The release runs took the place of ``make signoff``, which would have run
each level's sign-off once more before them; the layouts, sign-offs and
checks are the same steps.
