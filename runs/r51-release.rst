r51-release: release 1.6 from a clean checkout
==============================================

A fresh clone of 6054901 (tag ``v1.6``) beside the locked limits, with
``build`` linked to an empty folder, laid out the three levels side by side
(``make -k -j3 handoff-l2dl handoff-l2dl_dual handoff-l2dl_fast``), then ran
the release run of each level in turn on that build, each followed by the
level's own checks and view checks (``make -k checks check-views`` against
the release report). CI ran on a second fresh clone of the same commit
beside the release runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
     - Verdict
   * - ``make handoff`` for the three levels, five threads each
     - 18:04
     - 420 s
     - exit 0
   * - ``signoff run signoff/l2dl.toml --release``
     - 18:16
     - 754 s
     - ``SIGNOFF PASS l2dl: 29 passed``, goals 4 of 4, record 16 of 16
   * - ``signoff run signoff/l2dl_dual.toml --release``
     - 18:29
     - 767 s
     - ``SIGNOFF PASS l2dl_dual: 29 passed``, goals 3 of 3, record 16 of 16
   * - ``signoff run signoff/l2dl_fast.toml --release``
     - 18:41
     - 706 s
     - ``SIGNOFF PASS l2dl_fast: 29 passed``, goals 4 of 4, record 16 of 16
   * - Own checks and view checks
     - after each release run
     - 48, 51 and 46 s
     - exit 0 at every level, no ``FAIL``

Each report carries ``"release": true``. Among the own checks::

    CLOCK_TREE PASS: insertion at most 350 ps and skew at most 80 ps on every clock, transition at most 60 ps on every clock net
    SCAN_SHIFT PASS: 16 chains of 743 to 744 flops shifted 1000 bits each, SE at 1 on 11903 scan flops at 3796 edges
    SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.11 ps)

The rebuild repeats the recorded layouts exactly. The final DEFs are
byte-equal to run r50's, and the synthesized netlists to releases 1.4 and
1.5:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/final/l2dl.def``
     - 96d0b05dfd34c449…
   * - ``build/l2dl_dual/final/l2dl.def``
     - bd755dc26e3cf0c9…
   * - ``build/l2dl_fast/final/l2dl.def``
     - 703815132959d6e0…
   * - ``build/synth/l2dl.v``, ``l2dl_dual``, ``l2dl_fast``
     - e571fadd…, b070990c…, 2c921963…

CI (``.ci/run`` with an empty ``HOME``) passed on the clone in 1,008 s with
the release runs beside it: model 1 s, cases 2, function 319, function-dual
198, function-fast 194, flow 138, synth-dual 56, synth-fast 49 and the
three equivalence proofs 16 to 18 s each.

The release runs took the place of ``make signoff``, which would have run
each level's sign-off once more before them; the layouts, sign-offs and
checks are the same steps.
