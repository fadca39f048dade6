r46-release: release 1.5 from a clean checkout
==============================================

A fresh clone of 5ce6648 beside the locked limits, with ``build`` linked to
an empty folder, ran ``make signoff`` and then the release run of each level
in turn on that build. Nothing else ran on the machine meanwhile but the
editing of documents.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Time
     - Verdict
   * - ``make signoff`` (three layouts side by side at five threads, then each level's sign-off, own checks and view checks)
     - 12:24
     - 3,377 s
     - exit 0, ``SIGNOFF PASS`` at each level with 29 checks passed
   * - ``signoff run signoff/l2dl.toml --release``
     - 12:40
     - 942 s
     - ``SIGNOFF PASS l2dl: 29 passed``, goals 4 of 4, record 16 of 16
   * - ``signoff run signoff/l2dl_dual.toml --release``
     - 12:59
     - 1,149 s
     - ``SIGNOFF PASS l2dl_dual: 29 passed``, goals 2 of 2, record 16 of 16
   * - ``signoff run signoff/l2dl_fast.toml --release``
     - 13:18
     - 1,136 s
     - ``SIGNOFF PASS l2dl_fast: 29 passed``, goals 3 of 3, record 16 of 16

Each report carries ``"release": true``. Every own check and view check
passed at each level in ``make signoff``: 61 lines ``PASS`` in its log and
none ``FAIL``, among them::

    SPARES PASS: 884 spare cells in 61 islands
    SCAN_SHIFT PASS: 16 chains of 743 to 744 flops shifted 1000 bits each
    VIEW_NAMES PASS: 8 hand-off files carry the cell name l2dl_dual
    SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.11 ps)
    LEF DROP-IN PASS: MACRO l2dl, SIZE 328.32 BY 82.08, 479 pins with 515 shapes as in build/views/l2dl.lef

The rebuild repeats the recorded layouts exactly. The final DEFs are
byte-equal to run r45's, and the synthesized netlists to release 1.4's:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/final/l2dl.def``
     - f0a742ddc00ad797…
   * - ``build/l2dl_dual/final/l2dl.def``
     - 76a5c360434be395…
   * - ``build/l2dl_fast/final/l2dl.def``
     - d24bb1762f4b0729…
   * - ``build/synth/l2dl.v``, ``l2dl_dual``, ``l2dl_fast``
     - e571fadd…, b070990c…, 2c921963…

The figures equal those recorded in run r45::

    figures: ... power_mw=62.352 period_ns=1.176 setup_slack_ns=0.06274 hold_slack_ns=0.005706 ...
    figures: ... power_mw=65.529 period_ns=1.176 setup_slack_ns=0.040067 hold_slack_ns=0.007611 ...
    figures: ... power_mw=72.981 period_ns=1 setup_slack_ns=0.032074 hold_slack_ns=0.007607 ...
