r55-stopped-reset: the layouts of release 1.8
=============================================

This run lays out the three levels on the mended core reset as it stands
after run r54 (commits cad9430 and deeb41c): the bridge waits for
``core_active`` to be seen low after a core reset that it saw while the flag
was high, and the register file's handshake and quiet count take the reset
from the synchronizer's output as well. The clock tree stage places each
root buffer over its port (commit 4452c79). Constraints, outlines, pins,
spares, margins and the thread count are those of release 1.7.

The levels were laid out side by side from commit 4452c79 (``make -k -j3
handoff-l2dl handoff-l2dl_dual handoff-l2dl_fast``, five threads each, 14
minutes) and recorded one after the other with ``signoff run
signoff/LEVEL.toml --record`` (1,407, 1,779 and 1,755 s), each followed by
``make -k checks check-views`` against its record's report. The records ran
the bench of release 1.7. The release run repeats the whole sign-off with
the test of this release in the bench.

Sign-off
--------

::

    figures: bench_block_cycles=9315 synth_cells=50188 ... power_mw=62.427 period_ns=1.176 setup_slack_ns=0.026649 hold_slack_ns=0.008488 ... excepted_endpoints=2988
    SIGNOFF PASS l2dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=4707 synth_cells=59575 ... power_mw=65.34 period_ns=1.176 setup_slack_ns=0.020891 hold_slack_ns=0.006676 ... excepted_endpoints=2990
    SIGNOFF PASS l2dl_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=9315 synth_cells=50287 ... power_mw=73.055 period_ns=1 setup_slack_ns=0.021139 hold_slack_ns=0.007457 ... excepted_endpoints=2990
    SIGNOFF PASS l2dl_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check and view check passed at every level. The spare check reads
the core_clk root area as 163.24 to 164.86 um by 4.05 um at ``l2dl``, 3.78
um high at ``l2dl_dual`` and 3.51 um at ``l2dl_fast``, clear of every
island. The endpoints under the core reset's bound are 2,988 to 2,990, 18 to
20 more than in release 1.7, for the handshake and quiet count.

The worst setup of every level stays ``hresetn`` to ``ahb_hreadyout`` in
``shift``. The grade's stream-ready path from the core reset synchronizer
has +53.3 ps in the flow's final timing (``make paths PATHS_STAGE=final``),
against +15.1 ps in run r54.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - ``l2dl`` r52
     - ``l2dl`` r55
     - ``l2dl_dual`` r52
     - ``l2dl_dual`` r55
     - ``l2dl_fast`` r52
     - ``l2dl_fast`` r55
   * - Setup slack, ps
     - +27.5
     - +26.6
     - +19.1
     - +20.9
     - +13.3
     - +21.1
   * - Worst register path, ps
     - +78.4
     - +35.6
     - +46.2
     - +43.8
     - +30.4
     - +32.0
   * - Hold slack at FF, ps
     - +7.8
     - +8.5
     - +7.9
     - +6.7
     - +8.3
     - +7.5
   * - Clock-net transition, ps
     - 52.6
     - 57.5
     - 52.0
     - 57.6
     - 59.1
     - 56.8
   * - Insertion, skew, ps
     - 227.0, 35.2
     - 240.6, 54.4
     - 223.0, 34.4
     - 234.0, 37.4
     - 253.1, 41.1
     - 221.9, 36.6
   * - Synthesized cells
     - 50,653
     - 50,188
     - 59,706
     - 59,575
     - 50,508
     - 50,287
   * - Placed cells (goal)
     - 60,288 (60,491)
     - 59,853 (60,491)
     - 68,511 (69,730)
     - 68,652 (69,730)
     - 59,944 (59,994)
     - 59,945 (59,994)
   * - Hold cells (aim)
     - 1,334 (1,016)
     - 1,484 (1,016)
     - 1,137 (1,208)
     - 1,219 (1,208)
     - 1,180 (1,014)
     - 1,227 (1,014)
   * - Hold cells at macro inputs (aim)
     - 738 (347)
     - 861 (347)
     - 563 (390)
     - 614 (390)
     - 667 (335)
     - 660 (335)
   * - Mean macro lag at FF, ps
     - 14.6
     - 19.4
     - 7.9
     - 12.2
     - 22.0
     - 16.7
   * - Workload power, mW
     - 62.51
     - 62.43
     - 65.43
     - 65.34
     - 73.03
     - 73.06
   * - IR drop, worst rail
     - 0.51%
     - 0.50%
     - 0.81%
     - 0.82%
     - 0.59%
     - 0.59%
   * - SLVT share
     - 4.5%
     - 4.3%
     - 4.8%
     - 4.8%
     - 5.6%
     - 5.6%
   * - Spare reach, um
     - 19.10
     - 18.81
     - 19.14
     - 18.90
     - 18.96
     - 18.85
   * - Hold reading at macro inputs, hand-off against flow, ps
     - 6.4
     - 9.0
     - 7.8
     - 6.7
     - 9.1
     - 6.8

Hold cells come from ``make buffers``, the macro lag from ``make
clock-lead``, the hold reading from ``make hold-correlation`` and the reach
from ``make check-floorplan``, all on the r55 layouts.

Misses and weaknesses
---------------------

- Every level misses its total hold-cell aim, now ``l2dl_dual`` too (1,219
  against 1,208), and the macro-input class at every level. The root buffer
  over the port makes every sink later by the same wire, which leaves the
  lead of the macros unchanged in principle, and the spread between r52 and
  r55 (lag 14.6 to 19.4 ps at ``l2dl``, 22.0 to 16.7 ps at the grade) is of
  the size seen between earlier layouts. It was not traced further.
- ``l2dl``'s core_clk skew at SS rose from 35.2 to 54.4 ps, within the 80 ps
  limit, and its worst register path from +78.4 to +35.6 ps
  (``m_axi_wready`` into the skid registers of ``egress``, the path that
  sets the margin of the other two levels). Neither was traced.
- ``l2dl``'s hold reading at macro inputs is 9.0 ps worse in the hand-off
  parasitics than in the flow's own, at the 9.0 ps derived from run r45 and
  within the 10 ps margin.
- The placed-cell goals of ``l2dl`` and ``l2dl_fast`` pass, the grade's by
  49 cells. The goals were not moved for this release.
