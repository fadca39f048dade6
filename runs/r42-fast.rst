r42-fast: the grade's port buffers at their pins
================================================

Run r41 failed the model-arc check by 0.03 ps on the stream inputs, whose
port buffers stood up to 48 um inside the core. This run pulls each of the
grade's port buffers to within 5 um of its pin after the incremental
placement that follows ``buffer_ports`` (``port_buffer_reach`` in the
grade's settings, commit b4cb6f8), and lays the grade out again from the
floorplan at six threads (``make handoff LEVEL=l2dl_fast``). The RTL,
synthesis (50,400 cells) and every other setting are those of run r41.

Placement pulled 154 buffers. On the final layout 8 port nets are longer
than 10 um, all of them clock, scan enable or scan mode nets without a port
buffer, against 95 in run r41. ``l2dl`` and ``l2dl_dual`` set no reach:
their placement stages were redone for the changed script and wrote DEFs
equal to the earlier ones, so their later stages were not redone.

Timing
------

The sign-off passed with the figures recorded::

    figures: bench_block_cycles=9315 synth_cells=50387 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8651.3
      wire_length_um=5.994e+05 power_mw=72.923 period_ns=1 setup_slack_ns=0.021084 hold_slack_ns=0.006773
    SIGNOFF PASS l2dl_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The price is on ``m_axi_wready``: with its buffer at the east-edge pin, the
buffer drives the whole way to the 440 enables, and the path went from
+37.0 ps to +21.1 ps, the grade's worst. The other groups moved with the
new placement (``make paths`` at SS on the final SPEF, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - r41
     - r42
   * - ``m_axi_wready``
     - 40.0
     - 19.0
   * - Other AXI inputs
     - 42.3
     - 21.6
   * - MAC subheader step (walker registers)
     - 45.8
     - 43.7
   * - Cipher control
     - 49.3
     - 43.0
   * - Keystream into the XOR (xor_align)
     - 57.8
     - 43.6
   * - Crossings into ``core_clk``
     - 133.5
     - 47.6
   * - ``s_axis_tready``
     - 51.2
     - 44.1
   * - ``hresetn`` to the AHB outputs and ``irq``
     - 66.0
     - 63.3
   * - Stream inputs
     - 155.1
     - 135.4

Hold is +6.8 ps at FF. The tree reaches ``core_clk``'s 11,787 sinks between
197.6 and 227.3 ps at SS (29.8 ps of skew, own check) and ``hclk``'s 111
between 69.5 and 73.4 ps; port-register skew is at most 7.5 ps and the
clock slew 31.1 ps at TT, the data slew at most 109.9 ps at SS.

Checks
------

Every own check and view check passed (``make checks check-views``,
exit 0): SLVT 5.6% of the cells, outline 4.000 at 52.18%, 16 chains of
741 and 742 flops shifted through, pins as in the table, the exported
constraints within 0.8 ps of sign-off at SS (exact rule), the LEF equal to
``l2dl``'s shape for shape, and::

    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.11 ps)

Cells and power
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``l2dl`` (r33)
     - ``l2dl_fast`` (r41)
     - ``l2dl_fast`` (r42)
   * - Setup repair
     - 0
     - 0
     - 0
   * - Slew and load
     - 5,050
     - 5,240
     - 5,264
   * - Hold, of which delay cells
     - 2,658, 288
     - 2,535, 292
     - 2,915, 380
   * - Hold at SRAM address, control and data
     - 1,159
     - 1,071
     - 1,277
   * - Hold at port registers
     - 373
     - 323
     - 416
   * - Hold at scan inputs
     - 426
     - 436
     - 529
   * - Hold at other registers
     - 700
     - 705
     - 693
   * - Clock tree (with the macro gates' clock buffers)
     - 604
     - 723
     - 724
   * - Scan enable tree and lockup latch
     - 640
     - 640
     - 640
   * - Placed cells (sign-off)
     - 60,286
     - 60,313
     - 60,718

Power by part on the workload (mW):

.. list-table::
   :header-rows: 1

   * - Part or kind
     - ``l2dl`` (r39)
     - ``l2dl_fast`` (r42)
   * - Macros (stated figures scaled and views)
     - 45.56
     - 53.32
   * - Clock tree and clock gates
     - 4.12
     - 4.83
   * - Sequential cells
     - 10.19
     - 11.89
   * - Combinational cells
     - 2.51
     - 2.89
   * - Internal
     - 13.67
     - 15.93
   * - Switching
     - 4.94
     - 5.74
   * - Leakage
     - 1.77
     - 1.78
   * - Total
     - 62.38
     - 72.92

Hold needed 380 more cells than in run r41, most of them at the SRAMs and
at the port and scan-input registers. They were not traced to their cause. Workload power is
72.92 mW (72.93 in r41) and the static drop 0.59% (4.10 mV).

This layout is the grade's last: the record was written from it. The
figures of ``l2dl`` and ``l2dl_dual`` were recorded again too, on their
unchanged layouts, before the placement change: ``signoff run --record`` at
each ended ``SIGNOFF PASS`` with 28 checks passed, the derivative's die-area
goal now read from its locked limits (``PASS goals``), and neither level's
figures changed in ``runs/signoff.csv``.
