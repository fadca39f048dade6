r44-spares: spare islands at every level, hold repair without padding
=====================================================================

First layouts of release 1.5 at ``l2dl``, ``l2dl_dual`` and ``l2dl_fast``,
from synthesis at five threads (``make finish`` for each level side by
side), on commit 95445ea plus the sign-off of ``l2dl`` on d16751b. The RTL,
constraints, outlines and pins are those of release 1.4, and the
synthesized netlists and floorplan DEFs of all three levels are byte-equal
to release 1.4's. Four changes went in together:

- spare islands inserted and fixed before the first global placement
  (``flow/spares.tcl``),
- port buffers within 5 um of their pins at every level,
- the layout thread count fixed at five,
- hold repair adding cells only at ends that miss the 5 ps margin
  (``repair_hold``), after the release 1.4 layouts were found to hold about
  half their hold cells at ends that met it.

Spares and reach
----------------

Each level got 61 islands: 44 on the strip and 17 in the free columns
between the macro halos. That is 884 cells, of them 44 flops, two on
``hclk`` (``spare_s20`` and ``spare_s22``). A first placement with one
island in each column and the strip rows at the strip's quarters (55
islands, 836 cells) missed the reach of 20 um. The misses were at registers
by the west and east edges and at the top of the columns: 21.10 um at
``l2dl``, 21.45 um at ``l2dl_dual`` and 20.15 um at ``l2dl_fast`` (make
check-floorplan). Two changes mended it. The rows now stand at 30% and 80%
of the strip's height, and a column taller than 2.2 times the 16 um depth
takes a second island halfway down. The placement used for this run then
gives::

    l2dl       reach 18.72 um at u_desc_writer.cur_desc[43] (spare_c14), 11,865 registers
    l2dl_dual  reach 18.09 um at g_aes[0].u_aes_ctr.state[97] (spare_s31), 12,137 registers
    l2dl_fast  reach 19.05 um at u_egress.m_axi_wdata[122] (spare_s43), 11,866 registers

Placement pulled 161, 191 and 149 port buffers to their pins.

Sign-off of ``l2dl``
--------------------

Every check of ``l2dl`` passed, and so did every own and view check (spare
check, scan shift through 16 chains of 743 and 744 flops, clock tree, pins,
model arcs at most 0.11 ps optimistic, view names)::

    figures: bench_block_cycles=9315 synth_cells=50545 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8585.7
      wire_length_um=5.6821e+05 power_mw=62.353 period_ns=1.176 setup_slack_ns=0.056113 hold_slack_ns=0.000521
    SIGNOFF PASS l2dl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hold at FF had fallen from +6.2 ps in release 1.4 to +0.5 ps, at a macro
input::

    hold/func/FF  0.000521 ns, u_tb_buffer.g_pair[2].macro_addr[7]$_DFF_P_/QN to u_tb_buffer.g_pair[2].u_half0.u_macro/addr_in[7]

The ECO stage's own extracted timing had the same path at +5.5 ps. Sign-off
clocks the macro 3.5 ps later through its gate (140.4 against 136.9 ps)
and has the data 1.5 ps earlier (194.2 against 195.7 ps). The padding of
the earlier releases had hidden that difference of 5 ps. Without it, the
5 ps margin leaves the macro inputs with almost nothing at sign-off, and a
top, whose flat timing reads hold 4 to 6 ps worse than the block alone,
would miss. The sign-offs of ``l2dl_dual`` and ``l2dl_fast`` were stopped
unfinished for that reason. The next run repairs hold to 10 ps with the same
rule.

Hold cells
----------

Without the padding the hold cells fell by 45% and more (``make buffers``
on the final layouts; release 1.4 from the same script on its release
layouts):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.4
     - r44
     - Placed cells in r44 (with 884 spares)
   * - ``l2dl``
     - 2,658
     - 1,459
     - 60,262
   * - ``l2dl_dual``
     - 2,944
     - 1,936
     - 69,850
   * - ``l2dl_fast``
     - 2,915
     - 1,789
     - 60,065

At ``l2dl`` the 1,459 cells fall into three endpoint classes. There are 663
at macro inputs, 123 at scan inputs (shift) and 673 at register D pins, of
which 435 come from ``hclk`` in shift and 157 from input ports.

Spare power
-----------

Sign-off's power report of ``l2dl`` gives the 44 spare flops 46.2 uW,
nearly all of it internal power on their clock pins. The other 840 spares
leak 0.76 uW and the flops 0.11 uW. That is 0.08% of the 62.35 mW
workload. The clock tree's extra branches to the spare flops are not
separated from the rest of the tree's power.

Not done
--------

``l2dl_dual`` and ``l2dl_fast`` were not signed off. Their layouts' own
extracted timing after the ECO stage was +36.0 and +31.0 ps setup at SS and
+5.1 and +4.7 ps hold at FF. The worst paths by group were read (``make
paths PATHS_STAGE=final``) but are not quoted here, since the layouts were
replaced.
