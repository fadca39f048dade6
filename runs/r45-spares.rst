r45-spares: hold repaired to 10 ps, the layouts of release 1.5
==============================================================

Run r44 signed off ``l2dl`` with +0.5 ps of hold at FF, at a macro input
that the layout's own extracted timing held at +5.5 ps. This run repairs
hold to a margin of 10 ps at every stage, still only at the ends that miss
it (commit 1210250), and lays every level out again from synthesis at five
threads (``make finish`` for the three levels side by side). Nothing else
changed: the placed DEFs give the same reach as in run r44, and the
synthesized netlists and floorplan DEFs are release 1.4's. These are the
layouts of release 1.5.

Each level was then built through its views (``make handoff``), signed off
with ``signoff run signoff/LEVEL.toml --record`` and checked with ``make -k
checks check-views`` (commit 3210c8b, figures committed in 5ce6648)::

    figures: bench_block_cycles=9315 synth_cells=50545 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8606.7
      wire_length_um=5.684e+05 power_mw=62.352 period_ns=1.176 setup_slack_ns=0.06274 hold_slack_ns=0.005706
    SIGNOFF PASS l2dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=4707 synth_cells=59799 die_area_um2=28386 core_area_um2=27480 cell_area_um2=9494.2
      wire_length_um=6.0346e+05 power_mw=65.529 period_ns=1.176 setup_slack_ns=0.040067 hold_slack_ns=0.007611
    SIGNOFF PASS l2dl_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_block_cycles=9315 synth_cells=50387 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8615.9
      wire_length_um=5.8219e+05 power_mw=72.981 period_ns=1 setup_slack_ns=0.032074 hold_slack_ns=0.007607
    SIGNOFF PASS l2dl_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own and view check passed at every level but the readback of the
exported constraints, which the script ran against ``signoff/full``, the
folder of the plain sign-off, where it found run r44's report at ``l2dl``,
release 1.4's at the grade and none at the derivative. Run against the
record's report (``SIGNOFF_REPORT=.../signoff/record/report.json``) it
passes at every level, with the exported constraints within 2.6 ps of
sign-off (tolerance 3 ps). In ``make signoff`` both read the same folder.

Hold
----

Hold is +5.7, +7.6 and +7.6 ps at FF. The worst end of ``l2dl`` is a macro
input again (``u_tb_buffer.g_pair[1].u_half1.u_macro/wd_in[55]``), so the
difference of about 5 ps between the layout's reading and sign-off's
stands, and the 10 ps margin leaves sign-off about 5 ps. Hold cells by
class, from ``make buffers`` on the final layouts:

.. list-table::
   :header-rows: 1

   * - Class
     - ``l2dl`` 1.4
     - ``l2dl`` r45
     - ``l2dl_dual`` 1.4
     - ``l2dl_dual`` r45
     - ``l2dl_fast`` 1.4
     - ``l2dl_fast`` r45
   * - Macro inputs
     - 1,159
     - 694
     - 1,222
     - 779
     - 1,277
     - 670
   * - Scan inputs, shift
     - 406
     - 302
     - 336
     - 223
     - 512
     - 311
   * - Register D from ``hclk``, shift
     - 437
     - 410
     - 501
     - 884
     - 470
     - 585
   * - Register D from input ports
     - 373
     - 255
     - 409
     - 318
     - 416
     - 213
   * - Register D, same and other leaf
     - 283
     - 112
     - 476
     - 277
     - 240
     - 155
   * - All
     - 2,658
     - 1,773
     - 2,944
     - 2,481
     - 2,915
     - 1,934

The macro inputs keep the cause found on release 1.4: the models' flat
50 ps of hold against macro clocks that arrive after the launching
registers. So does the shift crossing from ``hclk``, whose leaves are 86
to 95 ps earlier than ``core_clk``'s at FF. That class grew at the
derivative, from 501 to 884, and at the grade, because the 10 ps margin
asks more of the bridge's held words in shift than the padding left them.
It was not traced further.

Setup by group
--------------

Worst setup path of each group at SS in func, release 1.4's final layouts
against run r45's (``make paths PATHS_STAGE=final``, slack in ps and
logic levels). Sign-off's worst setup is +62.7 ps at ``l2dl`` (a register
file word into ``u_desc_writer.cur_addr``), +40.1 ps at ``l2dl_dual`` and
+32.1 ps at ``l2dl_fast``, both on ``m_axi_wready`` into the skid
registers of ``egress``.

.. list-table::
   :header-rows: 1

   * - Group
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - walker registers
     - +117.0 (30) to +94.6 (23)
     - +93.8 (28) to +79.4 (28)
     - +43.7 (19) to +51.0 (24)
   * - snow3g registers
     - +175.6 (22) to +105.1 (23)
     - +171.5 (25) to +161.7 (25)
     - +83.0 (19) to +52.7 (21)
   * - aes registers
     - +126.8 (23) to +129.6 (25)
     - +93.6 (23) to +90.6 (23)
     - +63.9 (18) to +65.4 (20)
   * - cipher_ctl registers
     - +103.1 (25) to +76.0 (29)
     - +107.7 (31) to +86.6 (28)
     - +43.0 (24) to +56.5 (23)
   * - xor_align registers
     - +72.6 (24) to +73.5 (24)
     - +108.1 (24) to +101.9 (22)
     - +43.6 (23) to +47.6 (22)
   * - tb_buffer registers
     - +241.1 (22) to +227.8 (24)
     - +223.3 (22) to +231.2 (22)
     - +109.9 (21) to +118.2 (21)
   * - desc_ram registers
     - +89.4 (28) to +105.4 (30)
     - +92.8 (22) to +83.0 (30)
     - +54.1 (25) to +64.6 (18)
   * - desc_writer registers
     - +81.2 (33) to +61.7 (32)
     - +49.9 (27) to +71.4 (26)
     - +50.3 (24) to +48.5 (26)
   * - egress registers
     - +35.9 (13) to +60.9 (14)
     - +41.8 (13) to +34.1 (11)
     - +19.0 (9) to +32.1 (9)
   * - ingress registers
     - +241.8 (22) to +244.1 (22)
     - +221.4 (22) to +221.4 (22)
     - +111.2 (21) to +105.4 (21)
   * - regs registers
     - +223.8 (24) to +261.3 (19)
     - +270.1 (28) to +258.1 (26)
     - +47.6 (25) to +116.4 (24)
   * - bridge registers
     - +926.6 (5) to +938.6 (5)
     - +926.0 (5) to +913.6 (5)
     - +752.8 (6) to +770.5 (6)
   * - macro reads
     - +621.8 (4) to +647.5 (5)
     - +674.5 (4) to +613.3 (7)
     - +466.0 (4) to +472.7 (4)
   * - macro writes
     - +112.4 (27) to +135.4 (28)
     - +158.0 (27) to +127.6 (26)
     - +101.5 (22) to +138.3 (18)
   * - m_axi_wready
     - +35.9 (13) to +60.9 (14)
     - +41.8 (13) to +34.1 (11)
     - +19.0 (9) to +32.1 (9)
   * - other axi inputs
     - +163.4 (8) to +163.5 (7)
     - +166.1 (9) to +181.9 (8)
     - +21.6 (7) to +59.1 (6)
   * - axi outputs
     - +174.6 (7) to +115.5 (8)
     - +162.1 (7) to +131.4 (7)
     - +71.3 (7) to +114.9 (7)
   * - stream inputs
     - +300.8 (7) to +277.5 (8)
     - +371.0 (6) to +387.7 (6)
     - +135.4 (5) to +117.8 (5)
   * - stream ready
     - +154.2 (8) to +123.1 (8)
     - +214.3 (7) to +192.5 (7)
     - +44.1 (8) to +48.7 (10)
   * - ahb inputs
     - +1232.1 (5) to +1212.3 (5)
     - +1233.6 (5) to +1211.8 (5)
     - +1231.6 (5) to +1228.3 (5)
   * - ahb outputs and irq
     - +1218.9 (7) to +1176.5 (7)
     - +1178.9 (5) to +1143.3 (7)
     - +1204.5 (7) to +1213.4 (7)
   * - hresetn to ahb and irq
     - +88.9 (4) to +81.7 (4)
     - +70.0 (4) to +70.8 (4)
     - +63.3 (4) to +83.5 (4)
   * - core_rst_n
     - +1167.9 (1) to +1167.8 (1)
     - +1160.3 (1) to +1165.5 (1)
     - +1164.6 (1) to +1119.1 (2)
   * - crossings into core
     - +223.8 (24) to +261.3 (19)
     - +270.1 (28) to +258.1 (26)
     - +47.6 (25) to +116.4 (24)
   * - crossings into hclk
     - +926.6 (5) to +938.6 (5)
     - +926.0 (5) to +913.6 (5)
     - +752.8 (6) to +770.5 (6)


The spares cost no group a failing path. The groups move with each new
placement by up to some tens of ps either way, as between earlier layouts.

Spares, cells and power
-----------------------

Every level has the 884 spares of run r44 in the same islands, 44 flops
among them, and ``make check-spares`` passes on each final database
(``SPARES PASS: 884 spare cells in 61 islands``). By type, equal at the
three levels:

.. list-table::
   :header-rows: 1

   * - Cell
     - Strip islands (44)
     - Column islands (17)
     - All
   * - ``INVx2_ASAP7_75t_L``
     - 176
     - 34
     - 210
   * - ``NAND2x1_ASAP7_75t_L``
     - 88
     - 17
     - 105
   * - ``NOR2x1_ASAP7_75t_L``
     - 88
     - 17
     - 105
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 44 each
     - none
     - 44 each
   * - ``BUFx4_ASAP7_75t_L``
     - 44
     - 17
     - 61
   * - ``HB2xp67_ASAP7_75t_L``
     - 44
     - none
     - 44
   * - ``HB4xp67_ASAP7_75t_L``
     - 44
     - 17
     - 61
   * - ``SDFHx1_ASAP7_75t_L``
     - 44
     - none
     - 44
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 44 each
     - 17 each
     - 61 each

The reach is that of run r44 (``make check-floorplan``: 18.72, 18.09 and
19.05 um). Sign-off's ``equiv`` and ``rtl`` checks prove each final netlist
with its spares, and the equivalence checker proves the placed netlists of
``l2dl_dual`` and ``l2dl_fast`` with the spares equal to their RTL (``make
equiv LEVEL=... EQUIV_NAME=placed``, each ``EQUIVALENT``), as CI does for
``l2dl``'s. The
chains hold 743 and 744 flops at ``l2dl``, 760 and 761 at ``l2dl_dual`` and
744 at ``l2dl_fast``, and the scan-shift check shifts them all through.
The clock-tree check counts the spare flops as sinks: ``hclk`` has 113 at
every level, the two spare flops among them (``spare_s20_flop`` is
``hclk``'s latest sink at ``l2dl``, 71.6 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Placed cells (sign-off), with the spares
     - 60,535
     - 70,392
     - 60,191
   * - Placed cells without the spares
     - 59,651
     - 69,508
     - 59,307
   * - Release 1.4 (run r43)
     - 60,286
     - 69,907
     - 60,718
   * - Spare flops' power on the workload
     - 46.2 uW
     - 46.2 uW
     - 54.0 uW
   * - Leakage of the other 840 spares and of the flops
     - 0.76, 0.11 uW
     - 0.76, 0.11 uW
     - 0.76, 0.11 uW
   * - Workload power
     - 62.35 mW
     - 65.53 mW
     - 72.98 mW

The spare flops' power is nearly all internal power on their clock pins,
under 0.1% of each level's power. The clock tree's extra branches to them
are not separated from the tree's own power. ``l2dl``'s placed cells are
under its goal of 61,884 (61,000 and the 884 spares) with the spares,
and under 61,000 without them.

Not done
--------

The layout's own extracted timing was compared with sign-off's only at
``l2dl``'s worst hold end, in run r44. The shift crossing's larger hold
class at the derivative and the grade was not traced.
