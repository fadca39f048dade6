r53-release: release 1.7 from a clean checkout
==============================================

A fresh clone of 4c6c657 (tag ``v1.7``) beside the locked limits, with
``build`` linked to an empty folder, laid out the three levels side by side
(``make -k -j3 handoff-l2dl handoff-l2dl_dual handoff-l2dl_fast``), then ran
the release run of each level in turn on that build, each followed by the
level's own checks and view checks (``make -k checks check-views`` against
the release report). CI ran on a second fresh clone of the same commit
beside the release runs. This is the first whole sign-off with the tests of
release 1.7 in the bench.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
     - Verdict
   * - ``make handoff`` for the three levels, five threads each
     - 04:42
     - 532 s
     - exit 0
   * - ``signoff run signoff/l2dl.toml --release``
     - 04:56
     - 837 s
     - ``SIGNOFF PASS l2dl: 29 passed``, goals 4 of 4, record 16 of 16
   * - ``signoff run signoff/l2dl_dual.toml --release``
     - 05:12
     - 875 s
     - ``SIGNOFF PASS l2dl_dual: 29 passed``, goals 3 of 3, record 16 of 16
   * - ``signoff run signoff/l2dl_fast.toml --release``
     - 05:30
     - 1,027 s
     - ``SIGNOFF PASS l2dl_fast: 29 passed``, goals 4 of 4, record 16 of 16
   * - Own checks and view checks
     - after each release run
     - 50, 66 and 56 s
     - exit 0 at every level, no ``FAIL``

Each report carries ``"release": true``. Among the own checks of ``l2dl``::

    CLOCK_TREE PASS: insertion at most 350 ps and skew at most 80 ps on every clock, transition at most 60 ps on every clock net
    SCAN_SHIFT PASS: 16 chains of 743 to 744 flops shifted 1000 bits each, SE at 1 on 11903 scan flops at 3796 edges
    SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.11 ps)

The mutation check keeps the survivors that run r52 and the bench runs of
commit 936cfec found (29 of 30 and 18 of 20 at ``l2dl`` and ``l2dl_fast``,
30 of 30 and 18 of 20 at ``l2dl_dual``), among them the bridge's flag of a
raised request (Verification, section Release 1.7).

The rebuild repeats the recorded layouts exactly. The final DEFs and the
synthesized netlists are byte-equal to run r52's:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/final/l2dl.def``
     - 8d1bc9c625156d19…
   * - ``build/l2dl_dual/final/l2dl.def``
     - c8e60526942c095f…
   * - ``build/l2dl_fast/final/l2dl.def``
     - 12020b94f5e6dea1…
   * - ``build/synth/l2dl.v``, ``l2dl_dual``, ``l2dl_fast``
     - efee2505…, 28549b35…, b7fd3a72…

CI (``.ci/run`` with an empty ``HOME``) passed on the clone in 1,166 s with
the release runs beside it: model 2 s, cases 3, function 408, function-dual
218, function-fast 243, flow 134, synth-dual 69, synth-fast 50 and the
three equivalence proofs 12 to 14 s each.

The release runs took the place of ``make signoff``, which would have run
each level's sign-off once more before them; the layouts, sign-offs and
checks are the same steps.
