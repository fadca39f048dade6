r17-views: hand-off views and their checks
==========================================

The layout is the clean build of commit e049116, whose whole sign-off
passed (``SIGNOFF PASS l2dl: 28 passed``). Its stages were copied into the
views build, so that only the views were made again. The views and checks
were then built with the scripts of commit 95afd39, and again at commit
fd50250 (a change of comments), with the same results::

   make finish gds views view-arcs FLOW_THREADS=4
   make check-views FLOW_THREADS=4 SIGNOFF_REPORT=<clean build>/build/signoff/full/report.json

``make views`` took 1 min 45 s. It times the committed constraints in one
session for each mode and corner (SS, TT, FF), writes both modes again as
self-contained SDC, then writes the LEF, the SS and FF models in sessions of
their own and the scan-chain order.

Exported constraints
--------------------

Each port delay of the exported SDC is a number against its clock port. The
setup side takes the clock's arrival at the reference register at SS and the
hold side at FF, since one file serves each mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS early / late (ps)
     - FF early / late (ps)
   * - ``core_clk``
     - 188.10 / 223.97
     - 114.43 / 134.95
   * - ``hclk``
     - 64.39 / 78.13
     - 36.48 / 43.84

The first readback, made on the clean build's clock-tree stage with
estimated wires, gave setup at SS 6.4 ps better than the committed
constraints. The path that had been worst, from ``hresetn`` to ``irq`` under
``set_max_delay 1176 -ignore_clock_latency``, had gone from 107.9 to
175.2 ps. The timer leaves the reference arrival out of the output delay
under that option, but not out of a number::

   1176.00 1176.00   max_delay
   -932.75  243.25   output external delay

Each such bound now has a twin to its clock's output ports, shortened by the
arrival that their output delays hold, and setup then agreed within 0.01 ps.

The readback sessions read the same libraries as sign-off's (its SEQ copy
drops the clock gate's ``when`` conditions, and the views' sessions do the
same) and the SPEF of ``make finish``. Sign-off extracts its own parasitics
and picks other reference registers (at func SS ``u_ahb_bridge.xwdata[19]``
and ``u_hdr_walker.beat[3][31]``, where the views' sessions took
``u_ahb_bridge.transfer_address[6]`` and ``u_hdr_walker.slot_data[2][25]``).
Slacks in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off
     - Setup, readback
     - Hold, sign-off
     - Hold, readback
   * - func
     - SS
     - 108.3
     - 107.9
     - 29.0
     - -26.2 (FF arrivals)
   * - func
     - TT
     - 126.4
     - 126.1
     - 17.2
     - -1.0 (FF arrivals)
   * - func
     - FF
     - 136.5
     - 136.4
     - 10.3
     - 10.2
   * - shift
     - SS
     - 108.3
     - 107.9
     - 25.2
     - -39.3 (FF arrivals)
   * - shift
     - TT
     - 126.4
     - 126.1
     - 17.2
     - -7.4 (FF arrivals)
   * - shift
     - FF
     - 136.5
     - 136.4
     - 10.1
     - 10.2

Setup agrees within 0.4 ps at every corner and hold within 0.1 ps at FF,
against the tolerance of 3 ps. Hold at SS and TT is set by the input ports,
whose hold-side delays carry the FF arrival, and reads short by up to the
74 ps between the corners' early arrivals on ``core_clk``. The check allows
such a scene the tolerance plus the largest difference between the file's
arrivals and the corner's own (31.8 to 89.0 ps), and the integration notes
say that port paths at those corners must be judged with the committed
constraints. The same committed constraints timed in the views' own
sessions gave the sign-off figures within 0.8 ps. Output hold at FF read
4.1 ps worse from the exported file than from the committed one (26.4
against 30.6 ps), since a path counted from a reference register is spared
the pessimism of the clock path that it shares with it, and a number is not.
No output is the worst path at any corner.

The check was run once on a copy of the func file with the ``ahb_*`` input
delay ``-min`` lowered by 10 ps (36.48 to 26.48), and once with
``s_axis_tdata[*]`` misspelt::

   func   FF     hold       10.3       0.2   -10.1  exact FAIL
   SDC_READBACK FAIL: hold func FF: 0.2 against 10.3 ps

   [WARNING STA-0366] port 's_axis_tdat[*]' not found.
   SDC_READBACK FAIL: the exported constraints name objects that the layout lacks

Views and their checks
----------------------

``make check-views`` passed, in 62 s::

   SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off
   lef: build/views/l2dl.lef, SIZE 328.32 by 82.08, 477 signal pins, supplies VDD, VSS
   blockages: M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 12
   LEF_ABSTRACT PASS: 477 signal pins on M4 to M7 as in the GDS, none on the north edge, supplies on M9, ...
   black boxes, empty as the kit has no layout for them: fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
   pin shapes: M4 209, M5 123, M6 143, M7 2, M9 38
   GDS_VIEW PASS: one top cell l2dl, every referenced cell has a layout but the 3 black boxes, ...
   lengths 741 741 741 741 741 741 741 741 741 741 741 741 741 741 741 741
   SCAN_ORDER PASS: 16 chains from scan_in to scan_out hold every scan flop once, ...

Each check was run once on a spoiled input and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``check-lef``
     - ``ahb_haddr[0]`` moved 64 nm east in the LEF
     - ``LEF_ABSTRACT FAIL: 1 faults, the first: 1 pins not where the GDS has them, e.g. ahb_haddr[0] M5 (144.304, 0.0, 144.328, 0.084)``
   * - ``check-lef``
     - the abstract as the layout tool writes it, before the blockage is trimmed
     - ``LEF_ABSTRACT FAIL: 6 faults, the first: blockage on LVTN`` (and M8 and M9 blocked over the whole die)
   * - ``check-gds``
     - a second top cell, and ``INVx1_ASAP7_75t_L`` cleared
     - ``GDS_VIEW FAIL: 2 faults, the first: top cells ['stray', 'l2dl'], not [l2dl]``
   * - ``check-scan-order``
     - two flops of chain 5 swapped in the order file
     - ``SCAN_ORDER FAIL: chain 5, element 10: listed u_hdr_walker.entry[0][140]$_DFFE_PP_, traced u_hdr_walker.u_sdu_decode.pdcp_mac[21]$_DFF_P_``
   * - ``check-lef``
     - a LEF that does not exist
     - ``LEF_ABSTRACT FAIL: [Errno 2] No such file or directory``

Models
------

The models were written from constraints without any ``set_driving_cell``.
Now only the clock ports lose their driver, so that the top's own clock
driver sets the edge, while the data inputs keep the ``BUFx2_ASAP7_75t_L``
of the constraints and their setup and hold arcs see the slew that sign-off
assumed. These arcs agree with the block's own within 0.1 ps at SS and FF.
The delay arcs carry no derate. The SS model gave 353.5 ps from ``core_clk``
to ``m_axi_wdata`` against the block's 380.7 ps, and 381.7 ps once the
model's cell was derated by 1.08 late and 0.95 early, as the top derates
every cell. The table in the integration notes is made that way.

Parasitics
----------

The kit has one set of extraction rules, so ``make finish`` writes one SPEF,
and sign-off's SS, TT and FF parasitics are one file three times over
(byte for byte). No per-corner SPEF was made.

Open and unchecked
------------------

- The memories are empty cells in the GDS, since the kit has no layout for
  them. The GDS check allows exactly those three.
- The exported SDC is exact only for setup at SS and hold at FF. Elsewhere
  the readback allows up to 92 ps, so there it would catch only a gross
  error.
- The readback compares the worst slack of each scene alone, so a wrong port
  delay whose paths stay above the worst is not seen. The spoiled delay was
  chosen on the worst hold path.
- The views' sessions pick other reference registers than sign-off. Their
  arrivals were not compared directly.
- The readback reads the SPEF of ``make finish``, and sign-off its own
  extraction. The two files were not compared.
- The models cover the func mode at SS and FF. Shift and TT have none.
- The models' delay arcs carry no derate, and the top must derate the cell.
  The arcs table compares the models with the block timed by the exported
  constraints in the views' own sessions, not with sign-off's paths.
- The LEF has no antenna figures for its pins.
- The views were not tried in a top-level design.
