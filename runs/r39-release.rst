r39-release: release 1.3 from a clean checkout of 0d217c5
=========================================================

A fresh clone of commit 0d217c5 beside the locked limits, with ``build``
linked to an empty folder, ran ``make signoff`` at the flow's default of six
threads, and then the two release runs on that build, one after the other,
with nothing else running on the machine but the writing of documents.

``make signoff`` laid out both levels side by side and signed them off one
after the other. It ended with exit status 0 after 2,218 s:

::

    SIGNOFF PASS l2dl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PINS PASS: 477 pins as in release 1.1's table
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.21 ps)
    SIGNOFF PASS l2dl_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN_SHIFT PASS: 16 chains of 758 to 759 flops shifted 1015 bits each
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.15 ps)

Every own check and view check passed at both levels (reset, SLVT, outline,
grade, clock layers, clock tree, scan shift, netlist reset, pins at
``l2dl``, readback of the exported constraints, LEF, GDS, scan order and
model arcs). The final DEFs equal those of the runs before the clone:

::

    d9f7d27d1c90a87639e5a6ccd7d48eadaf8ffc8a09a38f681804797a86fb0514  final/l2dl.def (release 1.2, runs r35 and r38)
    129e23375f7749998ad60f4913faf0e9c1afcab0acd31eaaa35c32b9f6c9d531  l2dl_dual/final/l2dl.def (run r37)

So ``l2dl``'s layout in release 1.3 is byte-equal to release 1.2's at six
threads.

Then ``signoff run signoff/l2dl.toml --release --out build/signoff/release``
ended ``SIGNOFF PASS l2dl: 29 passed`` in 732 s, with ``"release": true``,
goals 4 of 4 and record 16 of 16, and ``signoff run
signoff/l2dl_dual.toml --release --out build/l2dl_dual/signoff/release``
ended ``SIGNOFF PASS l2dl_dual: 29 passed`` in 856 s, with ``"release": true``,
goals 2 of 2 (block cycles and die area) and record 16 of 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``
     - ``l2dl_dual``
   * - Setup slack, SS
     - +49.1 ps
     - +42.6 ps
   * - Hold slack, FF
     - +6.2 ps
     - +7.5 ps
   * - Placed cells
     - 60,286
     - 69,907
   * - Workload power
     - 62.38 mW
     - 65.45 mW
   * - Static drop, worst rail
     - 0.50%
     - 0.82%
   * - Block cycles
     - 9,315
     - 4,707
   * - Die area
     - 26,948.5 um2
     - 28,385.5 um2

Every figure equals the one recorded in run r38.
