r25-signoff: both levels from a clean checkout of release 1.1
=============================================================

A fresh clone of commit 33a8e96 in a folder beside the locked limits, with
``build`` linked to an empty folder, ran ``make signoff FLOW_THREADS=8``. It
rebuilt the 1.0 database from the RTL, signed it off as ``l2dl`` with the
own and view checks, then applied the patches, synthesized the 1.1 sources,
ran the ECO on the released database, built its GDS and views and signed it
off as ``l2dl_eco1`` with the own and view checks of ``make eco1-checks``.

::

    SIGNOFF PASS l2dl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l2dl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    exit 0 after 4652 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl`` (release 1.0)
     - ``l2dl_eco1`` (release 1.1)
   * - Setup slack, SS / FF
     - +107.9 / +136.4 ps
     - +107.9 / +136.4 ps
   * - Hold slack, FF
     - +11.3 ps
     - +11.4 ps
   * - Clock slew, data slew (SS)
     - 31.7 ps, 103.2 ps
     - 31.7 ps, 103.2 ps
   * - Placed cells
     - 66,689
     - 66,722
   * - Static drop, VDD / VSS
     - 1.28% / 1.30%
     - 1.28% / 1.30%
   * - Lines, branches covered
     - 99.89%, 99.72%
     - 99.89%, 99.63%
   * - Mutants caught, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Block cycles, workload
     - 9,315
     - 9,315
   * - ECO: cells added, removed, moved, resized, nets rerouted
     - not an ECO
     - 33, 0, 0, 0, 71 (goals at most 100, 100, 0, 0, 150)

The 1.0 figures equal those of release run r21, so the later commits
changed nothing that the 1.0 level builds. Its branch coverage is 99.72%
against 99.63% in r21, because case ``ringclip`` now runs in the 1.0 bench.

The own checks passed at both levels: four-state reset simulation of the RTL
and of the final netlist, SLVT share of the final netlist (1.1% at both),
outline, grade in both modes' constraints, clock layers, insertion and skew,
scan shift through all 16 chains, and the view checks (readback of the
exported constraints against the sign-off report, LEF against the GDS, the
GDS's cells and pins, the scan order).

At release 1.1 the clock tree check reads 255.3 ps of insertion and 33.3 ps of skew on ``core_clk`` (11,786 sinks) and 81.3 ps and 6.5 ps on ``hclk`` (111 sinks, the latest being the new synchronizer's first stage), and the readback of the exported constraints agrees with sign-off in all 12 slacks. The whole ``make signoff`` took 4,652 s on 8 layout threads, with CI running beside it for the first 18 minutes and the release run r26 beside it for the last 20. The record check of ``l2dl_eco1`` compared 16 figures with the rows of ``runs/signoff.csv`` written in run r24.

CI passed on the same commit in another fresh clone with an empty HOME,
while this run was building, in 1,062 s (model, cases, function, eco1, flow
and equiv, 6 passed).
