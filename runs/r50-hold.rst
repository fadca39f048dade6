r50-hold: the layouts of release 1.6
====================================

This run gives the layouts of release 1.6. Against release 1.5 (run r45)
they carry the shift exception (commit 8a3de3c), the macro gates' buffers
placed as the clock transition allows (commits b41f2b0 and fa63e02) and
the tree's inner clock nets sized to the same aim. RTL, bench, outlines,
pins, spares, margins and the thread count are release 1.5's, and the placed
DEFs give the same spare reach as run r45 (18.72, 18.09 and 19.05 um).

The three levels were laid out side by side (``make -j3 handoff-l2dl
handoff-l2dl_dual handoff-l2dl_fast``) from commit fa63e02, and laid out
again from commit 6227c66, whose tree stage differs only in a comment, to
final DEFs byte-equal to the first (sha256 96d0b05d…, bd755dc2… and
70381513…). Each level was then signed off with ``signoff run
signoff/LEVEL.toml --record`` and checked with ``make -k checks
check-views`` against the record's report::

    figures: bench_block_cycles=9315 synth_cells=50545 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8543.4
      wire_length_um=5.6504e+05 power_mw=62.375 period_ns=1.176 setup_slack_ns=0.061259 hold_slack_ns=0.006906
    SIGNOFF PASS l2dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=4707 synth_cells=59799 die_area_um2=28386 core_area_um2=27480 cell_area_um2=9392.6
      wire_length_um=6.0181e+05 power_mw=65.52 period_ns=1.176 setup_slack_ns=0.052345 hold_slack_ns=0.007794
    SIGNOFF PASS l2dl_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=9315 synth_cells=50387 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8554.2
      wire_length_um=5.7948e+05 power_mw=72.9 period_ns=1 setup_slack_ns=0.030919 hold_slack_ns=0.007434
    SIGNOFF PASS l2dl_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record of ``l2dl`` ran on commit 6227c66, before the shift exception
was guarded for the synthesized netlist (commit a207303), which changes no
timing of a layout with scan flops. The first record of ``l2dl_dual`` read
the shift constraints while that change was being written and failed its
exceptions check on line numbers of both versions, so it was run again on
a207303 (above). Every own check and view check passed at every level,
among them::

    CLOCK_TREE PASS: insertion at most 350 ps and skew at most 80 ps on every clock, transition at most 60 ps on every clock net
    SCAN_SHIFT PASS: 16 chains of 743 to 744 flops shifted 1000 bits each, SE at 1 on 11903 scan flops at 3796 edges
    SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.11 ps)

(``l2dl``; the derivative's chains hold 760 and 761 flops with 12,175 SE
pins, the grade's 744 with 11,904). The layouts rebuilt from a207303 give
the same final DEFs at every level.

Buffers of the macro gates
--------------------------

The tree stage tries each buffer at six places from the upper net's sink
nearest to its gates up to the gates, and keeps it on the upper net only
where its input and the gates' clock pins meet 50 ps at SS on the placement
estimate.

- ``l2dl``: no place on the upper net met the aim (best 59.7 to 81.7 ps), so
  all seven buffers hang on the gates' own nets, as in release 1.5. The
  three gates of ``clknet_2_1_0_core_clk`` were split into groups of two and
  one, and that net read 67.1 ps with their buffers on it, so its driver was
  taken up four sizes, to ``BUFx16f`` (53.0 ps left on the estimate). The
  root buffer went from ``BUFx8`` to ``BUFx12f`` and one level-1 and one
  level-5 buffer one size each.
- ``l2dl_dual``: the ten east gates are split into groups of four and six.
  The group of four stays on the upper net at 60% of the way (48.5 ps), and
  the other five buffers hang on their own nets. Three tree buffers and one
  gates' buffer went up one size, and ``clknet_2_2__f_core_clk`` kept 50.8 ps
  on the estimate.
- ``l2dl_fast``: five of the six buffers stay on the upper net (43.6 to
  48.4 ps), as in run r49, and one buffer of a gated net went up one size.

The clock-tree check reads every clock-net pin at SS and passes at every
level: worst 59.8 ps at ``l2dl`` (``clkbuf_leaf_6__012706_/A``, a leaf
buffer behind the ring gate of ``regs``), 53.4 ps at ``l2dl_dual``
(``clkbuf_1_0__f_core_clk/A``) and 56.0 ps at ``l2dl_fast``
(``clkbuf_1_0_0_core_clk/A``), against 60 ps. At ``l2dl`` the margin is
0.2 ps.

Hold cells by class
-------------------

``make buffers`` on each level's final layout, each hold cell classed by
the endpoint of the worst hold path through it: run r45, this run, and the
aim written before run r47.

.. list-table::
   :header-rows: 1

   * - Class
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Macro inputs
     - 694, 576 (347)
     - 779, 687 (390)
     - 670, 533 (335)
   * - Register D from ``hclk`` in shift
     - 410, 0 (0)
     - 884, 0 (0)
     - 585, 0 (0)
   * - Scan inputs
     - 302, 274 (302)
     - 223, 208 (223)
     - 311, 315 (311)
   * - Register D from input ports
     - 255, 169 (255)
     - 318, 340 (318)
     - 213, 350 (213)
   * - Register D, same and other leaf
     - 112, 41 (112)
     - 277, 106 (277)
     - 155, 20 (155)
   * - All
     - 1,773, 1,060 (1,016)
     - 2,481, 1,341 (1,208)
     - 1,934, 1,218 (1,014)
   * - Placed cells (sign-off), goal
     - 60,535, 59,760 (60,383)
     - 70,392, 69,240 (69,823)
     - 60,191, 59,429 (59,873)

The hold cells fall by 40, 46 and 37%. The ``hclk`` shift class is gone at
every level. Every level misses its total aim, by 44, 133 and 204 cells,
and its placed-cell goal is still met, since the goal carries 1% for the
spread of the other cells. The misses by class, with their causes:

- Macro inputs (576, 687 and 533 against 347, 390 and 335). The lead that
  the clock transition allows is small: the mean lead at FF moves from
  -11.9, -17.8 and -11.8 ps to -9.0, -10.4 and -1.1 ps (next section).
  At ``l2dl`` every buffer stays on the gates' own net and the gain comes
  from the tree's resized inner drivers alone. The mean need of a
  macro-input end with cells is 23.8, 21.4 and 15.2 ps.
- Input ports at ``l2dl_dual`` (340 against 318) and ``l2dl_fast`` (350
  against 213). Where the gates' buffers hang on the upper net, the
  registers below it are clocked later, among them the stream-input
  registers of ``ingress``, while the input delay counts from the mean
  arrival. At the grade ``u_ingress.beat_data[42]`` was clocked 12.0 ps
  later at FF than in run r45 in the same structure (run r47).
- Scan inputs at ``l2dl_fast`` (315 against 311), within the spread of a
  layout.

Macro clocks and the trees
--------------------------

``make clock-lead`` on the final layouts: each clock's spread over its
register and macro clock pins with the grade's late derates, and the lead
of each of the 13 macros over the launching register of its worst hold
path, in hold terms (launch latency less capture latency less the
reconvergence credit). Run r45 against this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - ``core_clk`` earliest, latest, skew at SS, ps
     - 188.6, 223.4, 34.8 -> 188.9, 228.3, 39.4
     - 188.7, 235.5, 46.8 -> 173.7, 227.2, 53.6
     - 190.4, 225.3, 34.9 -> 178.7, 221.3, 42.7
   * - ``core_clk`` earliest, latest, skew at FF, ps
     - 116.4, 142.1, 25.6 -> 118.2, 143.6, 25.5
     - 116.0, 149.9, 33.9 -> 108.7, 147.6, 38.8
     - 112.5, 138.1, 25.6 -> 110.6, 141.7, 31.1
   * - ``hclk`` earliest, latest, skew at SS, ps
     - 68.2, 71.6, 3.4 -> 71.8, 75.8, 4.0
     - 64.5, 67.4, 2.9 -> 63.4, 65.4, 2.0
     - 73.9, 76.3, 2.4 -> 64.2, 65.9, 1.7
   * - ``hclk`` earliest, latest, skew at FF, ps
     - 40.3, 44.2, 3.9 -> 41.9, 46.3, 4.4
     - 39.0, 42.7, 3.7 -> 38.5, 41.4, 2.9
     - 43.8, 47.3, 3.5 -> 38.7, 40.6, 1.9
   * - Macro lead at FF, mean (range), ps
     - -11.9 (-28.2 to 2.1) -> -9.0 (-16.7 to 3.3)
     - -17.8 (-39.2 to -1.7) -> -10.4 (-33.4 to 9.5)
     - -11.8 (-26.7 to -2.2) -> -1.1 (-23.7 to 10.6)
   * - Macro lead at SS, mean, ps
     - -23.3 -> -17.0
     - -28.1 -> -18.0
     - -22.9 -> -3.2

The clock-tree check (insertion at most 350 ps and skew at most 80 ps at
SS with late derates only) gives 228.4 and 39.4 ps, 226.6 and 53.0 ps, and
220.6 and 42.6 ps. ``hclk``'s tree was not changed. Its latest sink moves
with the placement by up to 10.4 ps at SS (the grade's 76.3 to 65.9 ps),
and the model-arc check passes at every level.

Correlation
-----------

``make hold-correlation`` on these layouts gives hold at FF with the
hand-off parasitics less hold with the layout's own extraction, worst by
class: macro inputs -5.4, -6.8 and -7.6 ps, D pins -4.0, -3.8 and -5.5, scan
inputs -4.2, -3.0 and -3.1, input ports -2.8, -2.7 and -2.4 ps at ``l2dl``,
``l2dl_dual`` and ``l2dl_fast``. Each lies within the 9.0 ps from which
the 10 ps margin was derived on run r45's layouts. Sign-off's worst hold
is +6.9, +7.8 and +7.4 ps at FF.

Setup by group
--------------

Worst setup path of each group at SS in func, run r45's final layouts
against this run's (``make paths PATHS_STAGE=final``, slack in ps and logic
levels). No group fails, and the macro writes keep at least +127 ps. The
worst group is ``m_axi_wready`` at the grade, +32.1 to +28.1 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - walker registers
     - +94.6 (23) to +85.8 (23)
     - +79.4 (28) to +81.0 (28)
     - +51.0 (24) to +42.1 (23)
   * - snow3g registers
     - +105.1 (23) to +105.3 (23)
     - +161.7 (25) to +161.6 (25)
     - +52.7 (21) to +52.7 (21)
   * - aes registers
     - +129.6 (25) to +126.8 (25)
     - +90.6 (23) to +84.3 (23)
     - +65.4 (20) to +67.7 (22)
   * - cipher_ctl registers
     - +76.0 (29) to +68.5 (29)
     - +86.6 (28) to +85.1 (28)
     - +56.5 (23) to +51.6 (23)
   * - xor_align registers
     - +73.5 (24) to +72.9 (24)
     - +101.9 (22) to +103.8 (23)
     - +47.6 (22) to +57.6 (23)
   * - tb_buffer registers
     - +227.8 (24) to +231.9 (24)
     - +231.2 (22) to +224.2 (22)
     - +118.2 (21) to +109.4 (21)
   * - desc_ram registers
     - +105.4 (30) to +109.5 (30)
     - +83.0 (30) to +58.8 (30)
     - +64.6 (18) to +60.9 (24)
   * - desc_writer registers
     - +61.7 (32) to +60.4 (32)
     - +71.4 (26) to +67.1 (27)
     - +48.5 (26) to +43.6 (25)
   * - egress registers
     - +60.9 (14) to +71.5 (27)
     - +34.1 (11) to +45.0 (11)
     - +32.1 (9) to +28.1 (8)
   * - ingress registers
     - +244.1 (22) to +241.8 (22)
     - +221.4 (22) to +221.8 (22)
     - +105.4 (21) to +104.1 (21)
   * - regs registers
     - +261.3 (19) to +406.1 (13)
     - +258.1 (26) to +537.0 (14)
     - +116.4 (24) to +260.5 (15)
   * - bridge registers
     - +938.6 (5) to +939.4 (5)
     - +913.6 (5) to +915.0 (5)
     - +770.5 (6) to +759.5 (6)
   * - macro reads
     - +647.5 (5) to +659.3 (5)
     - +613.3 (7) to +624.3 (7)
     - +472.7 (4) to +490.5 (6)
   * - macro writes
     - +135.4 (28) to +135.2 (27)
     - +127.6 (26) to +149.2 (25)
     - +138.3 (18) to +127.1 (11)
   * - m_axi_wready
     - +60.9 (14) to +75.2 (13)
     - +34.1 (11) to +45.0 (11)
     - +32.1 (9) to +28.1 (8)
   * - other axi inputs
     - +163.5 (7) to +176.7 (7)
     - +181.9 (8) to +182.7 (8)
     - +59.1 (6) to +37.8 (6)
   * - axi outputs
     - +115.5 (8) to +108.2 (8)
     - +131.4 (7) to +128.6 (7)
     - +114.9 (7) to +114.2 (7)
   * - stream inputs
     - +277.5 (8) to +297.4 (5)
     - +387.7 (6) to +370.1 (6)
     - +117.8 (5) to +121.2 (5)
   * - stream ready
     - +123.1 (8) to +151.0 (9)
     - +192.5 (7) to +184.2 (7)
     - +48.7 (10) to +50.7 (10)
   * - ahb inputs
     - +1212.3 (5) to +1214.3 (5)
     - +1211.8 (5) to +1210.6 (5)
     - +1228.3 (5) to +1232.3 (5)
   * - ahb outputs and irq
     - +1176.5 (7) to +1164.6 (7)
     - +1143.3 (7) to +1149.6 (7)
     - +1213.4 (7) to +1214.8 (7)
   * - hresetn to ahb and irq
     - +81.7 (4) to +81.9 (4)
     - +70.8 (4) to +69.8 (4)
     - +83.5 (4) to +83.9 (4)
   * - core_rst_n
     - +1167.8 (1) to +1169.5 (1)
     - +1165.5 (1) to +1166.7 (1)
     - +1119.1 (2) to +1117.7 (2)
   * - crossings into core
     - +261.3 (19) to +406.1 (13)
     - +258.1 (26) to +537.0 (14)
     - +116.4 (24) to +260.5 (15)
   * - crossings into hclk
     - +938.6 (5) to +939.4 (5)
     - +913.6 (5) to +915.0 (5)
     - +770.5 (6) to +759.5 (6)

Power
-----

Workload power is 62.35 -> 62.37 mW at ``l2dl``, 65.53 -> 65.52 mW at
``l2dl_dual`` and 72.98 -> 72.90 mW at ``l2dl_fast`` (run r45 against this
run). The removed hold cells sat mostly on words that change only on
register writes, and the larger tree drivers take back what they saved.

Not done
--------

- The flow still repairs on the layout tool's own extraction. The hand-off
  parasitics read hold up to 7.6 ps worse at macro inputs here, which the
  10 ps margin covers. A stage that repairs on the hand-off parasitics was
  not added.
- Useful skew on the registers that launch into the macros, the other way
  to a lead within the clock transition, was not tried.
- The buffers on the upper net make the input ports' class grow; no rule
  keeps them off the stream registers' branch.
- Capture cycles are timed in no mode. The shift exception rests on the
  test program capturing ``hclk`` and ``core_clk`` in separate cycles
  (Integration notes, section Test).
