r43-release: release 1.4 from a clean checkout of 8f798f2
=========================================================

A fresh clone of commit 8f798f2 beside the locked limits, with ``build``
linked to an empty folder, ran ``make signoff`` at the flow's default of six
threads, and then the three release runs on that build, one after the
other, with nothing else running on the machine but the writing of
documents.

``make signoff`` laid out the three levels side by side and signed them off
one after the other. It ended with exit status 0 after 3,229 s:

::

    SIGNOFF PASS l2dl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PINS PASS: 477 pins as in flow/pin_placement.tcl
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.21 ps)
    SIGNOFF PASS l2dl_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PINS PASS: 477 pins as in flow/pin_placement_l2dl_dual.tcl
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.15 ps)
    SIGNOFF PASS l2dl_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PINS PASS: 477 pins as in flow/pin_placement.tcl
    LEF DROP-IN PASS: MACRO l2dl, SIZE 328.32 BY 82.08, 479 pins with 515 shapes as in build/views/l2dl.lef
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.11 ps)

Every own check and view check passed at each level (reset, SLVT, outline,
grade, clock layers, clock tree, scan shift, netlist reset, pins, readback
of the exported constraints, LEF, GDS, scan order, model arcs, and the
drop-in LEF at the grade), and the record check compared 16 of 16 figures
at each level. The synthesized netlists and final DEFs equal those of the
runs before the clone:

::

    d9f7d27d1c90a87639e5a6ccd7d48eadaf8ffc8a09a38f681804797a86fb0514  final/l2dl.def (releases 1.2 and 1.3)
    129e23375f7749998ad60f4913faf0e9c1afcab0acd31eaaa35c32b9f6c9d531  l2dl_dual/final/l2dl.def (release 1.3, run r37)
    3ae7cc2e6796cd9a33c19f7878267f48cd68fc963a8a8c5dd9dbad0ae0b12b1d  l2dl_fast/final/l2dl.def (run r42)
    e571faddd4c5553bf84d2c8629d8f479566f2b7bc11f2635d1ebb08319490b9b  synth/l2dl.v (release 1.3)
    b070990cc1cb78642fe6a21be0215ee2b6380c5e77baf31fe0142a36d1e0e4c4  l2dl_dual/synth/l2dl.v (release 1.3)
    2c921963be4b63f1ec544f13adcec3cd5f79850371f35ef296f5c95450bc907f  l2dl_fast/synth/l2dl.v (runs r41 and r42)

So the layouts of ``l2dl`` and ``l2dl_dual`` in release 1.4 are byte-equal
to release 1.3's at six threads, and the derivative's pins, now placed from
its table, are where release 1.3 had them.

Then the release runs, each ``SIGNOFF PASS`` with ``"release": true`` and
record 16 of 16:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Goals
   * - ``signoff run signoff/l2dl.toml --release --out build/signoff/release``
     - 754 s
     - 4 of 4
   * - ``signoff run signoff/l2dl_dual.toml --release --out build/l2dl_dual/signoff/release``
     - 863 s
     - 2 of 2 (block cycles, die area from the locked limits)
   * - ``signoff run signoff/l2dl_fast.toml --release --out build/l2dl_fast/signoff/release``
     - 852 s
     - 3 of 3 (block cycles, die area at least and at most)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Core period in func
     - 1.176 ns
     - 1.176 ns
     - 1.000 ns
   * - Setup slack, SS
     - +49.1 ps
     - +42.6 ps
     - +21.1 ps
   * - Hold slack, FF
     - +6.2 ps
     - +7.5 ps
     - +6.8 ps
   * - Placed cells
     - 60,286
     - 69,907
     - 60,718
   * - Workload power
     - 62.38 mW
     - 65.45 mW
     - 72.92 mW
   * - Static drop, worst rail
     - 0.50%
     - 0.82%
     - 0.59%
   * - Block cycles
     - 9,315
     - 4,707
     - 9,315
   * - Die area
     - 26,948.5 um2
     - 28,385.5 um2
     - 26,948.5 um2

Every figure equals the one recorded in run r42.
