r41-fast: the grade laid out with its own RTL
=============================================

The grade's configuration package now sets the register file's quiet count
to 40 core cycles (Interface of l2dl, section Resets), so its RTL differs
from ``l2dl``'s and the layout of run r40 was redone from synthesis with the
same flow: ``make handoff LEVEL=l2dl_fast`` at six threads on commit
20c9192, then ``signoff run signoff/l2dl_fast.toml --record`` and ``make
checks check-views LEVEL=l2dl_fast`` on commit 18c35cd and later (flow
inputs unchanged). The bench's sweeps at 4.1, 6.1, 10.1 and 17.4 ns ran
here for the first time at sign-off.

Synthesis gave 50,400 cells (13,461 um2), and its own estimate of the worst
path was -87.3 ps, against -65.7 ps in run r40 for the same netlist but the
quiet counter; the layout's repair took both to positive slack. The stages
ended at +21.9 ps of setup at func SS and +6.8 ps of hold at FF in the
layout tool's timing, with no router violation.

The sign-off passed with the figures recorded::

    PASS  bench        16 of 16 items passed, 501 s
    PASS  slack        42 of 42 items passed, 179 s
    PASS  gatesim      24 of 24 items passed, 805 s
    figures: bench_block_cycles=9315 synth_cells=50387 die_area_um2=26949 core_area_um2=26067 cell_area_um2=8616.2
      wire_length_um=5.9966e+05 power_mw=72.925 period_ns=1 setup_slack_ns=0.036961 hold_slack_ns=0.006585
    SIGNOFF PASS l2dl_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst path by group at SS on the final layout (``make paths``), beside run
r40 (ps; depth and SLVT cells in brackets):

.. list-table::
   :header-rows: 1

   * - Group
     - r40
     - r41
   * - MAC subheader step (walker registers)
     - 45.6 (24, 11)
     - 45.8 (23, 6)
   * - SNOW 3G FSM
     - 95.2 (19, 1)
     - 81.5 (19, 4)
   * - Cipher control
     - 47.6 (23, 11)
     - 49.3 (24, 13)
   * - Keystream into the XOR (xor_align)
     - 47.4 (22, 15)
     - 57.8 (21, 7)
   * - Descriptor writer
     - 49.6 (24, 16)
     - 43.7 (24, 18)
   * - Buffer read bus (macro reads)
     - 466.8 (5, 0)
     - 474.6 (4, 0)
   * - ``m_axi_wready``
     - 40.3 (9, 4)
     - 40.0 (9, 4)
   * - ``s_axis_tready``
     - 37.6 (10, 6)
     - 51.2 (8, 5)
   * - AXI outputs
     - 71.1 (7, 5)
     - 62.0 (7, 5)
   * - ``hresetn`` to the AHB outputs and ``irq``
     - 78.3 (4, 4)
     - 66.0 (4, 5)
   * - Crossings into ``core_clk``
     - 141.3 (18, 1)
     - 133.5 (21, 0)

Sign-off's worst setup path is ``m_axi_wready`` into the egress skid
registers (+37.0 ps), the risk that the plan named. The reset paths to the
AHB outputs keep +66.0 ps of their 176 ps in func by ``make paths``; sign-off
times them in both modes under the same 1,176 ps bound, and its slack check
passed in both.

Cells and power
---------------

Added cells by class (``make buffers``) beside ``l2dl`` (run r33, the same
layout as release 1.3's):

.. list-table::
   :header-rows: 1

   * - Class
     - ``l2dl`` (r33)
     - ``l2dl_fast`` (r41)
   * - Setup repair
     - 0
     - 0
   * - Slew and load
     - 5,050
     - 5,240
   * - Hold, of which delay cells
     - 2,658, 288
     - 2,535, 292
   * - Hold at SRAM address, control and data
     - 1,159
     - 1,071
   * - Hold at port registers
     - 373
     - 323
   * - Hold at scan inputs
     - 426
     - 436
   * - Hold at other registers
     - 700
     - 705
   * - Clock tree (with the macro gates' clock buffers)
     - 604
     - 723
   * - Scan enable tree and lockup latch
     - 640
     - 640
   * - Placed cells (sign-off)
     - 60,286
     - 60,313

Power by part on the workload (mW):

.. list-table::
   :header-rows: 1

   * - Part or kind
     - ``l2dl`` (r39)
     - ``l2dl_fast`` (r41)
   * - Macros (stated figures scaled and views)
     - 45.56
     - 53.32
   * - Clock tree and clock gates
     - 4.12
     - 4.84
   * - Sequential cells
     - 10.19
     - 11.88
   * - Combinational cells
     - 2.51
     - 2.88
   * - Internal
     - 13.67
     - 15.95
   * - Switching
     - 4.94
     - 5.71
   * - Leakage
     - 1.77
     - 1.78
   * - Total
     - 62.38
     - 72.93

The grade draws 16.9% more than ``l2dl`` on the same workload, which it
runs in 38.2 us against 43.8 us, so its energy is 2,786 nJ against
2,730 nJ. The static drop is 0.59% (4.10 mV) against 0.50%. The setup
repair added no cell at either level: the difference in hold and slew cells
comes from the other placement. 119 more tree cells than in ``l2dl`` were
not traced.

Own checks and view checks
--------------------------

Every own check passed (SLVT 5.7%, outline 52.18%, tree within its limits,
16 chains shifted, pins as in the table, the readback with the output rule,
the LEF equal to ``l2dl``'s shape for shape) but the model arcs::

    SS     setup                s_axis_tdata    core_clk  128     68.6     68.7      0.53  FAIL
    VIEW_ARCS FAIL: 1 fault over 1724 arcs, the first: SS setup s_axis_tdata[118]: model -13.57 against the block's -13.04 ps

The model's setup arcs read more optimistic than the block's own on the
stream inputs 101 to 118 (0.45 to 0.53 ps at SS, up to 0.50 ps at FF),
where ``l2dl`` and ``l2dl_dual`` stay within 0.21 and 0.15 ps. Those ports'
buffers stand far inside the core: timing-driven placement left the buffer
of ``s_axis_tdata[118]`` 24.4 um and that of ``s_axis_tdata[102]`` 48.4 um
from the pin, and 95 port buffers more than 10 um away. The model gives the
port net as a lumped pin capacitance (5.16 fF for bit 118), while the block
times the driver into the routed wire, so a long port net moves the two
apart. The next run (r42) pulls each of the grade's port buffers to within
5 um of its pin before legalization (``port_buffer_reach`` in the grade's
settings). ``l2dl`` and ``l2dl_dual`` keep their released layouts, whose
port nets are as long in places (63 and 98 over 10 um) but whose arcs pass.

The record of the figures was written from this layout and is written
again from the next.
