r58-release: release 1.9 from a clean checkout
==============================================

A fresh clone of e0f0c17 (tag ``v1.9``) beside the locked limits, with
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
     - 00:39
     - 466 s
     - exit 0
   * - ``signoff run signoff/l2dl.toml --release``
     - 00:53
     - 807 s
     - ``SIGNOFF PASS l2dl: 29 passed``, goals 4 of 4, record 16 of 16
   * - ``signoff run signoff/l2dl_dual.toml --release``
     - 01:06
     - 787 s
     - ``SIGNOFF PASS l2dl_dual: 29 passed``, goals 3 of 3, record 16 of 16
   * - ``signoff run signoff/l2dl_fast.toml --release``
     - 01:21
     - 811 s
     - ``SIGNOFF PASS l2dl_fast: 29 passed``, goals 4 of 4, record 16 of 16
   * - Own checks and view checks
     - after each release run
     - 44, 46 and 48 s
     - exit 0 at ``l2dl``; exit 2 at ``l2dl_dual`` and ``l2dl_fast``, with the failures of run r57

Each report carries ``"release": true``. The checks not applicable are
frozen, antenna, rebuilt, levels and faults at every level. Every recorded
figure of run r57 came out equal (setup slack +30.0, +30.5 and +27.7 ps,
hold slack at FF +8.4, +8.6 and +7.3 ps, power 62.34, 65.38 and 73.04 mW).
The bench with the tests of release 1.9 passed at every level, coverage is
99.89% of lines at each, and the mutation check caught 29 of 30 at
``l2dl`` and ``l2dl_fast`` and 30 of 30 at ``l2dl_dual``, 18 of 20 control
mutants at each, with the survivors of release 1.8.

The own checks failed as in run r57, and on the same figures::

    l2dl_dual: SDC_READBACK FAIL: setup shift SS: 27.2 against 30.5 ps
    l2dl_fast: CLOCK_LAYERS FAIL: 1 nets off their layers or unbuffered
    l2dl_fast: SDC_READBACK FAIL: setup shift SS: 26.3 against 29.7 ps

Every other own and view check passed, among them at ``l2dl``::

    CLOCK_TREE PASS: insertion at most 350 ps and skew at most 80 ps on every clock, transition at most 60 ps on every clock net
    SCAN_SHIFT PASS: 16 chains of 743 to 744 flops shifted 1000 bits each, SE at 1 on 11903 scan flops at 3796 edges
    SPARES PASS: 884 spare cells in 61 islands
    SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.11 ps)

The final DEFs and synthesized netlists of this run are byte-equal to those
of run r57's last layouts in the working build:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/final/l2dl.def``
     - 7d4120f2da8dcc0f…
   * - ``build/l2dl_dual/final/l2dl.def``
     - cd6350b8c1d07f3d…
   * - ``build/l2dl_fast/final/l2dl.def``
     - bb0e310766487665…
   * - ``build/synth/l2dl.v``, ``l2dl_dual``, ``l2dl_fast``
     - 49a148f7…, 4a89de03…, e4270a66…

CI (``.ci/run`` with an empty ``HOME``) passed on the second clone in
1,026 s beside the release runs: model 3 s, cases 3, function 340,
function-dual 193, function-fast 234, flow 114, synth-dual 54, synth-fast 50
and the three equivalence proofs 9 to 13 s each (``11 passed, 0 failed``).
