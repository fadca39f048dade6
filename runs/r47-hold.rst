r47-hold: the shift exception and the macros' lead, over the clock transition limit
===================================================================================

This run lays out every level with the two causes of release 1.5's largest
hold classes removed (Specification of l2dl, section Hold recovery at its
causes (release 1.6)). The shift constraints no longer check hold from
``hclk`` into the D pins of ``core_clk`` scan flops (commit 8a3de3c), and
the macro gates' own clock buffer hangs one tree level above the gates'
net (commit 46972cf). The hold-cell aims and the placed-cell goals were
committed before the run (commit 3b01b4c). RTL, bench, outlines, pins,
spares and the thread count are release 1.5's, and the placed DEFs give the
same spare reach as run r45 (18.72, 18.09 and 19.05 um).

The three levels were laid out from synthesis side by side (``make -j3
handoff-l2dl handoff-l2dl_dual handoff-l2dl_fast``), then after run r48 laid
out again from commit 934897c, which has the same flow inputs. That rebuild
repeats this run's ECO-stage slack reports byte for byte at every level,
and the figures below are from it. Each level was signed off with
``signoff run signoff/LEVEL.toml --record`` and checked with ``make -k
checks check-views`` against the record's report::

    figures: bench_block_cycles=9315 synth_cells=50545 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8540.8
      wire_length_um=5.6725e+05 power_mw=62.363 period_ns=1.176 setup_slack_ns=0.062686 hold_slack_ns=0.008887
    SIGNOFF PASS l2dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=4707 synth_cells=59799 die_area_um2=28386 core_area_um2=27480 cell_area_um2=9379.1
      wire_length_um=6.0158e+05 power_mw=65.486 period_ns=1.176 setup_slack_ns=0.050732 hold_slack_ns=0.006371
    SIGNOFF PASS l2dl_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=9315 synth_cells=50387 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8536.3
      wire_length_um=5.7996e+05 power_mw=72.899 period_ns=1 setup_slack_ns=0.033655 hold_slack_ns=0.006633
    SIGNOFF PASS l2dl_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first own-check run at ``l2dl_dual`` failed the readback of the
exported constraints: the exporter had braced the shift exception's nested
cell query (``SDC_READBACK FAIL: shift SS did not time``, a brace error at
line 84 of ``l2dl_dual_shift.sdc``). The exporter now writes a nested query
bare (commit 56eab8d), the views were rebuilt from the same final
layouts, and every own check and view check then passed at every level.

Clock transition
----------------

Sign-off passed at every level, but these layouts are not released. Sign-off
holds the tree's inner pins to the data limit of 120 ps, and its worst slew
at TT and FF is the input of a macro gates' buffer (``clock_macro_tap_2/A``,
94.1 ps at TT at ``l2dl``; ``clock_macro_tap_3/A``, 91.5 ps at
``l2dl_dual``). The grade asks 60 ps on every clock net. The clock-tree
check was extended to read the transition on every pin of the clock nets
(commit df44db5), and on these layouts it fails::

    transition on 13278 pins of 677 clock nets: worst 103.9 ps at clock_macro_tap_2/A, 27 over 60 ps
    CLOCK_TREE FAIL: 27 clock pins over 60 ps of transition, worst 103.9 ps at clock_macro_tap_2/A

The buffers stand beside the gates, so their input wires run from the
upper net across the block to the macro row, and the upper nets' other
sinks slow down with them (``clkbuf_2_0_0_core_clk/A`` 78.1 ps). The
extended check also fails on release 1.5's layouts (9, 11 and 13 pins over
60 ps, worst 64.2, 81.4 and 62.5 ps at ``l2dl``, ``l2dl_dual`` and
``l2dl_fast``), so the releases before this one broke the grade's clock
transition on a few inner pins as well. Run r49 lays the levels out again
with the transition held on every clock net.

Hold cells by class
-------------------

``make buffers`` on each level's final layout, each hold cell classed by
the endpoint of the worst hold path through it (run r45, this run, and the
aim written before it).

.. list-table::
   :header-rows: 1

   * - Class
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Macro inputs
     - 694, 457 (347)
     - 779, 525 (390)
     - 670, 356 (335)
   * - Register D from ``hclk`` in shift
     - 410, 0 (0)
     - 884, 0 (0)
     - 585, 0 (0)
   * - Scan inputs
     - 302, 295 (302)
     - 223, 215 (223)
     - 311, 297 (311)
   * - Register D from input ports
     - 255, 178 (255)
     - 318, 340 (318)
     - 213, 310 (213)
   * - Register D, same and other leaf
     - 112, 39 (112)
     - 277, 117 (277)
     - 155, 18 (155)
   * - All
     - 1,773, 969 (1,016)
     - 2,481, 1,197 (1,208)
     - 1,934, 981 (1,014)
   * - Placed cells (sign-off), goal
     - 60,535, 59,756 (60,383)
     - 70,392, 69,090 (69,823)
     - 60,191, 59,221 (59,873)

Every level's total is under its aim, and the ``hclk`` shift class is gone.
Two classes miss their aims.

- Macro inputs. The mean lead at FF gained 9.7, 7.3 and 12.9 ps (next
  section), about half of the 20 to 25 ps planned, since the upper net's
  wire out to each buffer and the smaller reconvergence credit of the
  shorter common path took more than the plan allowed. The class falls by
  34, 33 and 47%, not by half. The mean need of a macro-input end with
  cells is 22.2, 24.7 and 14.8 ps (``make buffers``), so one or two delay
  cells remain on most.
- Input ports at ``l2dl_dual`` (+22) and ``l2dl_fast`` (+97). The macro
  gates' buffers load the upper tree net, and the registers below it are
  clocked later. At the grade ``u_ingress.beat_data[42]``, which captures
  ``s_axis_tdata[42]``, is clocked 12.0 ps later at FF than in run r45
  (136.2 against 124.2 ps, ``clkbuf_1_0_0`` and ``clkbuf_2_0_0`` 3.4 and
  6.4 ps slower), while the input delay still counts from the mean
  arrival. Run r48, with the buffers off that net's wire, brought the class
  back to 227 and lost more at the macros.

Macro clocks and the trees
--------------------------

``make clock-lead`` on the final layouts: each clock's spread over its
register and macro clock pins with the grade's late derates, and the mean
lead of the 13 macros over their worst hold path's launching register in
hold terms (launch latency less capture latency less the reconvergence
credit). Run r45 against this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - ``core_clk`` earliest, latest, skew at SS, ps
     - 188.6, 223.4, 34.8 -> 181.6, 249.7, 68.1
     - 188.7, 235.5, 46.8 -> 194.6, 224.8, 30.2
     - 190.4, 225.3, 34.9 -> 178.8, 222.5, 43.7
   * - ``core_clk`` earliest, latest, skew at FF, ps
     - 116.4, 142.1, 25.6 -> 113.4, 149.8, 36.5
     - 116.0, 149.9, 33.9 -> 120.2, 148.3, 28.1
     - 112.5, 138.1, 25.6 -> 110.8, 143.0, 32.1
   * - ``hclk`` latest, skew at SS, ps
     - 71.6, 3.4 -> 75.9, 4.0
     - 67.4, 2.9 -> 65.4, 2.0
     - 76.3, 2.4 -> 66.0, 1.9
   * - ``hclk`` latest, skew at FF, ps
     - 44.2, 3.9 -> 46.3, 4.4
     - 42.7, 3.7 -> 41.4, 2.9
     - 47.3, 3.5 -> 40.6, 1.9
   * - Macro lead at FF, mean (range), ps
     - -11.9 (-28.2 to 2.1) -> -2.2 (-9.6 to 10.3)
     - -17.8 (-39.2 to -1.7) -> -10.5 (-18.2 to -0.6)
     - -11.8 (-26.7 to -2.2) -> +1.1 (-11.0 to 8.2)
   * - Macro lead at SS, mean, ps
     - -23.3 -> +0.2
     - -28.1 -> -13.8
     - -22.9 -> +1.5

The clock-tree check (insertion at most 350 ps, skew at most 80 ps at SS)
passes at every level. At ``l2dl`` the skew doubles to 68.1 ps, of which
the earliest sink is now a macro (``u_tb_buffer.g_pair[2].u_half1``) and
the latest a register below the loaded upper net. ``hclk``'s tree was not
changed. Its latest sink moves by up to 10.3 ps at SS with the new
placement (the grade's 76.3 to 66.0 ps), and every model-arc check passes.

Correlation
-----------

``make hold-correlation`` on these layouts gives the hand-off parasitics'
hold at FF against the layout extraction's, worst by class: macro inputs
-5.9, -8.1 and -5.4 ps, D pins -3.7, -4.8 and -4.5, scan inputs -3.5, -3.6
and -3.3, input ports -3.2, -2.9 and -3.4 ps at ``l2dl``, ``l2dl_dual`` and
``l2dl_fast``. Each is within the 9.0 ps from which the margin of 10 ps was
derived on run r45's layouts. Sign-off's worst hold is +8.9, +6.4 and
+6.6 ps at FF.

Setup by group
--------------

Worst setup path of each group at SS in func, run r45's final layouts
against this run's (``make paths PATHS_STAGE=final``, slack in ps and logic
levels). Sign-off's worst setup is +62.7, +50.7 and +33.7 ps. The macro
writes keep at least +102 ps, and no group fails.

.. list-table::
   :header-rows: 1

   * - Group
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - walker registers
     - +94.6 (23) to +90.5 (23)
     - +79.4 (28) to +82.9 (28)
     - +51.0 (24) to +42.8 (23)
   * - snow3g registers
     - +105.1 (23) to +104.8 (23)
     - +161.7 (25) to +161.3 (25)
     - +52.7 (21) to +53.7 (21)
   * - aes registers
     - +129.6 (25) to +129.4 (25)
     - +90.6 (23) to +90.6 (23)
     - +65.4 (20) to +71.8 (23)
   * - cipher_ctl registers
     - +76.0 (29) to +74.9 (29)
     - +86.6 (28) to +85.4 (28)
     - +56.5 (23) to +58.5 (23)
   * - xor_align registers
     - +73.5 (24) to +76.6 (24)
     - +101.9 (22) to +106.4 (23)
     - +47.6 (22) to +49.7 (23)
   * - tb_buffer registers
     - +227.8 (24) to +233.4 (24)
     - +231.2 (22) to +220.7 (22)
     - +118.2 (21) to +111.2 (21)
   * - desc_ram registers
     - +105.4 (30) to +86.1 (26)
     - +83.0 (30) to +82.4 (32)
     - +64.6 (18) to +58.8 (20)
   * - desc_writer registers
     - +61.7 (32) to +61.7 (32)
     - +71.4 (26) to +70.1 (26)
     - +48.5 (26) to +40.6 (25)
   * - egress registers
     - +60.9 (14) to +71.0 (14)
     - +34.1 (11) to +51.7 (11)
     - +32.1 (9) to +35.9 (8)
   * - ingress registers
     - +244.1 (22) to +242.2 (22)
     - +221.4 (22) to +217.3 (22)
     - +105.4 (21) to +107.5 (21)
   * - regs registers
     - +261.3 (19) to +417.0 (13)
     - +258.1 (26) to +534.4 (13)
     - +116.4 (24) to +260.7 (16)
   * - bridge registers
     - +938.6 (5) to +936.2 (5)
     - +913.6 (5) to +916.0 (5)
     - +770.5 (6) to +758.9 (6)
   * - macro reads
     - +647.5 (5) to +657.0 (5)
     - +613.3 (7) to +646.9 (7)
     - +472.7 (4) to +501.8 (4)
   * - macro writes
     - +135.4 (28) to +102.2 (25)
     - +127.6 (26) to +159.2 (27)
     - +138.3 (18) to +118.2 (12)
   * - m_axi_wready
     - +60.9 (14) to +71.0 (14)
     - +34.1 (11) to +51.7 (11)
     - +32.1 (9) to +35.9 (8)
   * - other axi inputs
     - +163.5 (7) to +180.9 (7)
     - +181.9 (8) to +197.5 (8)
     - +59.1 (6) to +52.7 (6)
   * - axi outputs
     - +115.5 (8) to +91.7 (8)
     - +131.4 (7) to +175.4 (6)
     - +114.9 (7) to +105.5 (7)
   * - stream inputs
     - +277.5 (8) to +309.5 (5)
     - +387.7 (6) to +386.0 (6)
     - +117.8 (5) to +123.7 (5)
   * - stream ready
     - +123.1 (8) to +159.1 (7)
     - +192.5 (7) to +176.3 (7)
     - +48.7 (10) to +63.1 (10)
   * - ahb inputs
     - +1212.3 (5) to +1214.0 (5)
     - +1211.8 (5) to +1212.2 (5)
     - +1228.3 (5) to +1232.8 (5)
   * - ahb outputs and irq
     - +1176.5 (7) to +1167.2 (7)
     - +1143.3 (7) to +1148.5 (7)
     - +1213.4 (7) to +1215.2 (7)
   * - hresetn to ahb and irq
     - +81.7 (4) to +81.6 (4)
     - +70.8 (4) to +69.3 (4)
     - +83.5 (4) to +84.1 (4)
   * - core_rst_n
     - +1167.8 (1) to +1169.0 (1)
     - +1165.5 (1) to +1165.8 (1)
     - +1119.1 (2) to +1118.4 (2)
   * - crossings into core
     - +261.3 (19) to +417.0 (13)
     - +258.1 (26) to +534.4 (13)
     - +116.4 (24) to +260.7 (16)
   * - crossings into hclk
     - +938.6 (5) to +936.2 (5)
     - +913.6 (5) to +916.0 (5)
     - +770.5 (6) to +758.9 (6)

Power
-----

Workload power is 62.35 -> 62.36 mW at ``l2dl``, 65.53 -> 65.49 mW at
``l2dl_dual`` and 72.98 -> 72.90 mW at ``l2dl_fast`` (run r45 against
this run). The removed cells sat mostly on words that change only on
register writes, so their switching power was small, and the lead's extra
clock wire takes some of it back.

Not done
--------

- The flow still repairs on the layout tool's own extraction. Sign-off's
  parasitics read hold up to 8.1 ps worse at macro inputs here, which the
  10 ps margin covers. A stage that repairs on the hand-off parasitics was
  not added.
- The macro-input class is about two thirds of run r45's, not half, and
  the input-port class grew at two levels. Both are traced above; no
  further placement of the gates' buffer was tried after run r48.
- Capture cycles are not timed in any mode, as before. The shift exception
  assumes the test program's capture cycles pulse ``hclk`` and ``core_clk``
  apart (Integration notes, section Test).
