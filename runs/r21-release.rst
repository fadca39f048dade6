r21-release: release 1.0
========================

Commit 7f8e69f was cloned afresh into a folder beside the locked limits,
with an empty build folder, and built by ``FLOW_THREADS=8 make gds views``
(synthesis to views in about 12 minutes). The final netlist and the layout's
slack report equal those of run r20 byte for byte. On that build
``make signoff`` and ``signoff run signoff/l2dl.toml --release --out
build/signoff/release`` then ran side by side, each in about 38 minutes.
Both ended the same way::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS l2dl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's report has ``"release": true``. The own checks and the view
checks of ``make signoff`` closed with::

   RESET_X PASS: 8 control outputs known
   SLVT_SHARE PASS: SLVT 2.2% of cells, at most 25%
   OUTLINE PASS: aspect 4.000, utilization 52.16%
   GRADE_SDC PASS: 2 modes carry the grade
   CLOCK_LAYERS PASS: 0 nets off their layers or unbuffered
   CLOCK_TREE PASS: insertion at most 350 ps and skew at most 80 ps on every clock
   SCAN_SHIFT PASS: 16 chains of 741 to 741 flops shifted 997 bits each
   RESET_X PASS: 8 control outputs known
   SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
   LEF_ABSTRACT PASS: 477 signal pins on M4 to M7 as in the GDS, none on the north edge, supplies on M9, blockages on M1 to M7 and over the block's own M8
   GDS_VIEW PASS: one top cell l2dl, every referenced cell has a layout but the 3 black boxes, 477 ports labelled on M4 to M7 and the supplies on M9
   SCAN_ORDER PASS: 16 chains from scan_in to scan_out hold every scan flop once, as build/views/l2dl.scan lists them

CI (``.ci/run``) passed on the same commit in a fresh clone with an empty
HOME in 12 minutes 10 seconds (5 passed). ``make view-arcs`` ran on the
build afterwards for the model arcs in the integration notes, and
``make readme-picture`` drew the README's picture from the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - Limit
   * - Setup slack, SS / TT / FF (ps)
     - 107.9 / 126.1 / 136.4
     - 0
   * - Hold slack, worst scene (ps)
     - 11.3 (FF, both modes)
     - 0
   * - Worst clock slew (ps)
     - 31.7
     - 60
   * - Worst data slew at SS (ps)
     - 103.2
     - 120
   * - Static drop, VDD and VSS (%)
     - 1.28, 1.30
     - 3
   * - Insertion and skew at SS, own check (ps)
     - 255.3, 33.3
     - 350, 80
   * - Port registers from the mean clock arrival (ps)
     - 13.9
     - 
   * - Block cycles, workload
     - 9,315
     - 12,000
   * - Die area (um2)
     - 26,949
     - 26,949
   * - Cells at synthesis, placed cells
     - 50,558, 66,689
     - 
   * - Lines and branches covered (%)
     - 99.89, 99.63
     - 90
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 14 of 20
   * - Power, workload (mW)
     - 101.7
     - 

The RTL check proved 11,858 of 11,860 registers and left
``u_tb_buffer.west_length[1]`` and ``[2]`` to 64 random runs of 20,000
cycles. The DRC deck ran on 60 of the die's 297 windows, as the command does
at this size, and the memories are black boxes in DRC and LVS. Branch
coverage fell from 99.72% to 99.63% because the clip of a ring's SIZE above
12 is no longer counted as covered, see the verification notes.

The congestion map of this layout (``r21-congestion.png``) was drawn after
the release runs with ``flow/congestion.tcl`` on the final DEF of run r20,
which equals this build's, as in run r18. The global router again ends with
no overflow on any layer (22.2% total usage). The band under pair 4 stays
the most crowded wide area, at 65.9% mean gcell usage against 46.3% in the
rest of the core, with 1.9% of its gcells at 90% or more against 0.4%.

.. image:: r21-congestion.png
