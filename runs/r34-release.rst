r34-release: release 1.2 from a clean checkout of be8a9c9
==========================================================

A fresh clone of commit be8a9c9 beside the locked limits, with ``build``
linked to an empty folder, ran ``make signoff`` at the flow's default of six
threads. The flow, from synthesis to the views, took 12 minutes on an idle
machine, and its final DEF is byte-equal to that of run r33.

Once the views stood, ``signoff run signoff/l2dl.toml --release --out
build/signoff/release`` was started on the same build, beside the sign-off
step of ``make signoff``. With both running, the machine ran out of memory
after four minutes, and the kernel killed the sign-off command of ``make
signoff`` (which had passed lock, size, placement, structure, design, grid,
crossings and macros). The machine's notes ask for one whole sign-off at a
time; this was a mistake of the procedure. The own checks that ``make
signoff`` then ran passed, but the readback of the exported constraints,
which found no sign-off report and failed, as it must.

The release run went on alone and ended:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=9315 synth_cells=50545 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8592.2
      wire_length_um=5.7586e+05 power_mw=62.384 period_ns=1.176 setup_slack_ns=0.049081 hold_slack_ns=0.006157
      timed_endpoints=38086 exceptions=21 excepted_endpoints=2034 max_delays_ns=1.176
    SIGNOFF PASS l2dl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 1,655 s, with ``"release": true`` in its report. The goals read
``placed_cells`` 60286 (at most 61000) and ``power_mw`` 62.384 (at most
91.63); every recorded figure equals the one recorded from run r33.

Then ``make signoff`` ran again on the same build, alone. Every stage's
inputs were unchanged, so it redid only the sign-off step and the own and
view checks:

::

    SIGNOFF PASS l2dl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK_LAYERS PASS: 0 nets off their layers or unbuffered
    CLOCK_TREE PASS: insertion at most 350 ps and skew at most 80 ps on every clock
    SCAN_SHIFT PASS: 16 chains of 741 to 742 flops shifted 998 bits each
    SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
    LEF_ABSTRACT PASS: 477 signal pins on M4 to M7 as in the GDS, none on the north edge, supplies on M9, blockages on M1 to M7 and over the block's own M8
    GDS_VIEW PASS: one top cell l2dl, every referenced cell has a layout but the 3 black boxes, 477 ports labelled on M4 to M7 and the supplies on M9
    SCAN_ORDER PASS: 16 chains from scan_in to scan_out hold every scan flop once, as build/views/l2dl.scan lists them

in 25 minutes, with the reset, SLVT (4.2%), outline (4.000, 52.16%) and
grade checks passing too, and make's exit status 0. The figures are those of
run r33: clock tree 222.4 ps of insertion and 38.3 ps of skew for
``core_clk`` at SS, setup +49.1 ps at SS and hold +6.2 ps at FF, the
readback exact at setup SS (48.7 against 49.1 ps, within the check's 3 ps)
and hold FF (6.2 ps).

So ``make signoff`` did not run from an empty build to its end in one go:
its first sign-off step was killed, and the second run of it used the stages
that the first had built. A second empty clone was not run, and the release
run was not repeated after the second ``make signoff``.
