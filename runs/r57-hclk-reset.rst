r57-hclk-reset: the layouts of release 1.9
==========================================

This run lays out the three levels on the mended core reset of release 1.9
(commit 9d6db11): ``core_active`` leaves the register file gated by the core
reset synchronizer's output, the bridge's flag that waited for it to fall
is gone, and the bridge raises a request only while its own core reset
synchronizer's output is high. The constraints bound the synchronizer's last
stage into ``hclk`` with the core flags, and the crossing is listed (commit
e97a599). Outlines, pins, spares, margins and the thread count are those of
release 1.8. The bench is that of release 1.9 (commit 903c830).

The levels were laid out side by side (``make -k -j2 handoff-l2dl
handoff-l2dl_dual``, then ``handoff-l2dl_fast``, five threads each) and
recorded one after the other with ``signoff run signoff/LEVEL.toml
--record``, each followed by ``make -k checks check-views`` against its
record's report. All three records passed. The own checks of ``l2dl_dual``
then failed on the clock-tree check::

    transition on 13384 pins of 594 clock nets: worst 63.0 ps at clock_macro_tap_4/A, 3 over 60 ps
    CLOCK_TREE FAIL: 3 clock pins over 60 ps of transition, worst 63.0 ps at clock_macro_tap_4/A

The three pins are the far loads of ``clknet_leaf_1_core_clk``, 70 um from
its driver, which the tree stage had taken to BUFx24 and still read 60.1 ps
on the estimate against its 50 ps aim. The tree stage now clones such a
driver for the far loads and keeps the clone only where the worst
transition of the net, the clone's net and their input net comes out lower
(commit 14201a3). A first version that kept every clone put the clones far
from their input net and raised it to 98.4 ps at ``l2dl``; it was stopped
after the tree stage. With the kept rule ``l2dl`` keeps no clone, and its
final DEF as sign-off exports it differs from the recorded one only in the
order of one net's pins (``clknet_leaf_0_core_clk``), so its record stands.
``l2dl_dual`` keeps one (60.1 to 55.5 ps on the estimate) and ``l2dl_fast``
one (58.2 to 57.9 ps). Both were laid out again from the tree stage and
recorded again.

Sign-off
--------

::

    figures: bench_block_cycles=9315 synth_cells=50341 ... power_mw=62.341 period_ns=1.176 setup_slack_ns=0.029978 hold_slack_ns=0.008424 ... excepted_endpoints=2992
    SIGNOFF PASS l2dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=4707 synth_cells=59933 ... power_mw=65.378 period_ns=1.176 setup_slack_ns=0.03045 hold_slack_ns=0.008593 ... excepted_endpoints=2994
    SIGNOFF PASS l2dl_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=9315 synth_cells=50369 ... power_mw=73.038 period_ns=1 setup_slack_ns=0.027658 hold_slack_ns=0.007305 ... excepted_endpoints=2994
    SIGNOFF PASS l2dl_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The records took 774, 960 and 832 s. The mutation check caught 29 of 30 at
``l2dl`` and ``l2dl_fast`` and 30 of 30 at ``l2dl_dual``, 18 of 20 control
mutants at each, with the survivors of release 1.8. The endpoints under the
core reset's bound are 2,992 to 2,994, four more than in release 1.8, for
the request and the gated ``core_active``.

Own checks
----------

Every own check and view check of ``l2dl`` passed. At ``l2dl_dual`` and
``l2dl_fast`` two fail:

::

    l2dl_dual: SDC_READBACK FAIL: setup shift SS: 27.2 against 30.5 ps
    l2dl_fast: SDC_READBACK FAIL: setup shift SS: 26.3 against 29.7 ps
    l2dl_fast: trunk _012732_: 1.1 um off M6/M7, M2 0.9, M3 0.2
    l2dl_fast: CLOCK_LAYERS FAIL: 1 nets off their layers or unbuffered

The readback path is ``hresetn`` to ``ahb_hreadyout`` in ``shift``, whose
output delay counts from the early arrival of ``hclk``'s reference
register. The flow's timing of the views picked
``u_ahb_bridge.xwdata[25]`` at ``l2dl_dual`` and sign-off picked
``u_ahb_bridge.xwdata[31]``, two registers near the mean arrival whose
arrivals on the two extractions rank them the other way. The exported
constraints therefore read that path 3.3 and 3.4 ps worse than sign-off,
past the 3 ps tolerance, and no slack reads better. The clock-layer fault
is the net from the clock gate ``u_regs.g_key[1].g_bank[1].u_gate`` to the
buffer beside it, routed 1.1 um on M2 and M3 where the check allows 1.0 um
of pin access for its two pins. Neither was mended in this release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - ``l2dl`` r55
     - ``l2dl`` r57
     - ``l2dl_dual`` r55
     - ``l2dl_dual`` r57
     - ``l2dl_fast`` r55
     - ``l2dl_fast`` r57
   * - Setup slack, ps
     - +26.6
     - +30.0
     - +20.9
     - +30.5
     - +21.1
     - +27.7
   * - Worst register path in ``func``, ps
     - +35.6
     - +72.1
     - +43.8
     - +58.1
     - +32.0
     - +27.7
   * - Hold slack at FF, ps
     - +8.5
     - +8.4
     - +6.7
     - +8.6
     - +7.5
     - +7.3
   * - Clock-net transition, ps
     - 57.5
     - 53.9
     - 57.6
     - 57.6
     - 56.8
     - 58.4
   * - Insertion, skew, ps
     - 240.6, 54.4
     - 239.0, 63.3
     - 234.0, 37.4
     - 230.4, 35.3
     - 221.9, 36.6
     - 231.4, 34.2
   * - Synthesized cells
     - 50,188
     - 50,341
     - 59,575
     - 59,933
     - 50,287
     - 50,369
   * - Placed cells (goal)
     - 59,853 (60,491)
     - 59,639 (60,491)
     - 68,652 (69,730)
     - 69,140 (69,730)
     - 59,945 (59,994)
     - 59,848 (59,994)
   * - Hold cells (aim)
     - 1,484 (1,016)
     - 1,397 (1,016)
     - 1,219 (1,208)
     - 1,373 (1,208)
     - 1,227 (1,014)
     - 1,374 (1,014)
   * - Hold cells at macro inputs (aim)
     - 861 (347)
     - 666 (347)
     - 614 (390)
     - 629 (390)
     - 660 (335)
     - 711 (335)
   * - Mean macro lag at FF, ps
     - 19.4
     - 6.2
     - 12.2
     - 15.0
     - 16.7
     - 11.7
   * - Workload power, mW
     - 62.43
     - 62.34
     - 65.34
     - 65.38
     - 73.06
     - 73.04
   * - IR drop, worst rail
     - 0.50%
     - 0.61%
     - 0.82%
     - 0.81%
     - 0.59%
     - 0.81%
   * - SLVT share
     - 4.3%
     - 4.0%
     - 4.8%
     - 5.1%
     - 5.6%
     - 5.7%
   * - Spare reach, um
     - 18.81
     - 18.86
     - 18.90
     - 19.28
     - 18.85
     - 18.63
   * - Hold reading at macro inputs, hand-off against flow, ps
     - 9.0
     - 7.3
     - 6.7
     - 6.8
     - 6.8
     - 7.0

Hold cells come from ``make buffers``, the macro lag from ``make
clock-lead``, the hold reading from ``make hold-correlation``, the reach
from ``make check-floorplan``, insertion, skew and the clock-net transition
from ``make check-clock-tree``, all on the r57 layouts. The worst register
path is ``m_axi_wready`` into the skid registers of ``egress`` at ``l2dl``
and ``l2dl_fast``, and ``egress``'s payload allocation into its slot base
at ``l2dl_dual``. The worst setup of ``l2dl`` and ``l2dl_dual`` stays
``hresetn`` to ``ahb_hreadyout`` in ``shift``; at ``l2dl_fast`` it is the
register path in ``func`` (the shift path has +29.7 ps).

Misses and weaknesses
---------------------

- The readback of the exported constraints fails at ``l2dl_dual`` and
  ``l2dl_fast`` by 0.3 and 0.4 ps past its tolerance, and the clock-layer
  check fails at ``l2dl_fast`` on one 1.1 um net, as above.
- Every level misses its total hold-cell aim and its macro-input class.
  ``l2dl`` came down from 1,484 to 1,397 cells and ``l2dl_dual`` rose from
  1,219 to 1,373; the spread was not traced.
- ``l2dl``'s core_clk skew at SS rose from 54.4 to 63.3 ps, within the 80 ps
  limit, and was not traced.
- The grade's clone reads 58.4 ps at its input once routed, 1.6 ps under the
  limit, for 0.3 ps gained on the estimate.
- The records of ``l2dl_dual`` and ``l2dl_fast`` ran on layouts made with
  the clone step, and ``l2dl``'s on the layout before it, equal but for the
  pin order of one net. The release run repeats all three on one build.
