Integration notes
=================

l2dl is delivered as a hard macro with its GDS, LEF abstract, Liberty models at SS and FF, the final netlist with its scan-chain order, parasitics and the constraints of both modes. Three levels are built from the same RTL: ``l2dl`` with one AES-CTR engine (release 1.2's layout up to release 1.4), the derivative ``l2dl_dual`` with two, which takes the workload in about half the core cycles (Derivative below), and the speed grade ``l2dl_fast``, a drop-in for ``l2dl`` with ``core_clk`` at 1 GHz (Speed grade below). From release 1.5 every level is laid out again with spare cells for metal-only fixes (Spare cells below). Releases 1.0 and 1.1 are rebuilt from their commits (Release history, section Rebuilding an earlier release). It sits in the strip between the LDPC decoder (north) and the L2 processor cluster (south), with the stream on the west edge, the AXI master on the east edge and everything else in the middle of the south edge. The north edge has no pins.

Hand-off views
--------------

Every view is built from the committed sources, and none is committed. The views are named for the level's cell, ``l2dl`` here and ``l2dl_dual`` at the derivative, in their file names and in the cell, module or design that each file names. The layout files in ``final/`` keep the RTL's name ``l2dl`` at every level, because the sign-off command holds the GDS and the netlist to the RTL's top. ``make check-views`` holds the views to each other, to sign-off and, for the timing models, to the block's own arcs.

.. list-table::
   :header-rows: 1

   * - View
     - Under ``build/``
     - Notes
   * - GDS
     - ``views/l2dl.gds`` (``make gds``)
     - one top cell ``l2dl``, kit cells merged, pins on the pin and label purposes of M4 to M7 and M9. It is written with ``final/l2dl.gds``, which sign-off reads, and differs from it only in the top cell's name and the time stamps
   * - LEF abstract
     - ``views/l2dl.lef`` (``make views``)
     - MACRO ``l2dl``, pins on M4 to M7, supply pins on M9, M1 to M7 blocked over the die, M8 blocked over its straps only
   * - Liberty, SS
     - ``views/l2dl_SS.lib`` (``make views``)
     - library ``l2dl_ss``, cell ``l2dl``, func mode, with the grade's derates in its setup and hold arcs
   * - Liberty, FF
     - ``views/l2dl_FF.lib`` (``make views``)
     - library ``l2dl_ff``, as the SS model, written in a session of its own
   * - Netlist
     - ``views/l2dl.v`` (``make views``)
     - the final netlist ``final/l2dl.v`` with its module named for the cell, scan chains stitched, clock tree and repair buffers in place
   * - Scan-chain order
     - ``views/l2dl.scan`` (``make views``)
     - traced from the netlist view, 16 chains, whose lengths Test below gives
   * - SPEF
     - ``views/l2dl.spef`` (``make views``)
     - ``final/l2dl.spef`` (``make spef``) with its design named for the cell. OpenROAD's extractor with the kit's rules, as sign-off extracts; one file for every corner, since the kit has one set of extraction rules. The layout tool's own extraction, about 9% heavier in wire capacitance, stays beside it as ``final/l2dl_layout.spef`` and is not a hand-off view
   * - SDC
     - ``views/l2dl_func.sdc``, ``views/l2dl_shift.sdc`` (``make views``)
     - self-contained, ``current_design`` naming the cell, port delays as numbers against the clock ports

The outline and the pins are those of releases 1.0 and 1.1 (the floorplan and pin scripts are unchanged), so a top level built on the 1.1 LEF takes the 1.2 views without a change of floorplan; the placement inside is new.

The three memories (``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) are black boxes in the GDS, since the kit has only their LEF and Liberty. Their layouts must be merged at the top. From release 1.2 each memory's clock pins are driven inside the block by its own clock gate, which runs the clock only in cycles with an access on that port; the memories' power at the top follows from the block's activity and is in the block's power figure.

Derivative
----------

``l2dl_dual`` has the ports, modes, clocks, port budgets, memories and test interface of ``l2dl``, and its views are built the same way under ``build/l2dl_dual`` (``make handoff LEVEL=l2dl_dual``). The two differ in outline, pin positions, clock insertion delay, drop and timing arcs.

The derivative's cell is named ``l2dl_dual``, so that a library can hold it beside ``l2dl``. Its views are ``views/l2dl_dual.gds``, ``.lef``, ``.v``, ``.spef`` and ``.scan``, ``views/l2dl_dual_SS.lib`` and ``_FF.lib`` (libraries ``l2dl_dual_ss`` and ``l2dl_dual_ff``) and ``views/l2dl_dual_func.sdc`` and ``_shift.sdc``. The GDS top cell, LEF macro, Liberty cell, netlist module, SPEF design and the SDC's ``current_design`` are all ``l2dl_dual``, and ``make check-view-names LEVEL=l2dl_dual`` holds every view to that name. Its RTL top module is still ``l2dl``, since the testbench and the equivalence proof instantiate that name, and so are its layout files in ``final/``, which the sign-off command reads.

.. figure:: images/l2dl_dual_floorplan.png

   Final layout of ``l2dl_dual`` (run r45, ``make floorplan-picture LEVEL=l2dl_dual``), macros and registers coloured by unit and the spare islands in teal. Both AES engines (orange) sit with ``cipher_ctl``, ``snow3g`` and ``xor_align`` under the descriptor macros.

.. list-table::
   :header-rows: 1

   * - Item
     - ``l2dl``
     - ``l2dl_dual``
   * - AES engines, block cycles of the workload
     - 1, 9,315
     - 2, 4,707
   * - Outline
     - 328.32 x 82.08 um
     - 336.96 x 84.24 um
   * - Pins
     - release 1.1's shapes
     - the same edges and groups in the larger outline, placed from a table of its release 1.3 shapes
   * - ``core_clk`` insertion, SS mean (range), ps
     - 188.8 (172.3 to 205.8)
     - 189.4 (172.4 to 212.7)
   * - ``core_clk`` insertion, FF mean (range), ps
     - 117.6 (107.2 to 131.6)
     - 119.4 (107.0 to 135.3)
   * - ``hclk`` insertion, SS and FF mean, ps
     - 64.8, 39.6
     - 60.3, 38.1
   * - Static drop of the block, worst rail
     - 0.50% at 62.4 mW
     - 0.81% at 65.5 mW
   * - Drop left to the chip grid at the block's M9 pins
     - 2.50% (17.5 mV)
     - 2.19% (15.3 mV)
   * - Scan chains
     - 16 of 742 and 741 flops, 744 and 743 from release 1.5
     - 16 of 759 and 758 flops, 761 and 760 from release 1.5

The figures are those of run r45, the insertion figures from ``views/timing`` of each level, on 11,810 ``core_clk`` registers at ``l2dl`` and 12,082 at the derivative. The derivative's timing models are held to its own arcs by ``make check-view-arcs LEVEL=l2dl_dual``, at most 0.11 ps optimistic in run r45 (0.15 ps in run r37). The arcs of the four buses, in ps, from that check in run r45:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS model
     - SS block
     - FF model
     - FF block
   * - ``s_axis_tdata`` setup to ``core_clk``
     - 2.9
     - 2.8
     - -23.0
     - -23.1
   * - ``s_axis_tdata`` hold to ``core_clk``
     - 104.3
     - 104.4
     - 80.1
     - 80.1
   * - ``core_clk`` to ``m_axi_wdata``, max
     - 346.8
     - 345.3
     - 203.4
     - 202.1
   * - ``core_clk`` to ``m_axi_wdata``, min
     - 244.2
     - 244.2
     - 148.8
     - 148.8
   * - ``ahb_hwdata`` setup to ``hclk``
     - 70.2
     - 70.1
     - 32.3
     - 32.3
   * - ``ahb_hwdata`` hold to ``hclk``
     - 4.8
     - 4.9
     - 10.5
     - 10.5
   * - ``hclk`` to ``ahb_hrdata``, max
     - 225.0
     - 224.6
     - 122.1
     - 121.8
   * - ``hclk`` to ``ahb_hrdata``, min
     - 152.3
     - 152.3
     - 88.0
     - 88.0

Speed grade
-----------

``l2dl_fast`` is ``l2dl`` closed with ``core_clk`` at 1 GHz in func, with one AES-CTR engine and the ports, modes, memories and test interface of ``l2dl``. Its views are built under ``build/l2dl_fast`` (``make handoff LEVEL=l2dl_fast``). It is a drop-in for ``l2dl``: the cell is named ``l2dl``, the outline is 328.32 x 82.08 um, and the pins are placed from release 1.1's table. ``make check-lef-dropin`` holds its hand-off LEF to ``l2dl``'s shape for shape, supply pins included, and in run r45 it gives ``LEF DROP-IN PASS: MACRO l2dl, SIZE 328.32 BY 82.08, 479 pins with 515 shapes``, as in run r42. The obstructions are counted but not judged (19 shapes on each side in runs r41, r42 and r45). A top level built on ``l2dl``'s LEF therefore takes the grade without a change of floorplan. Because the grade keeps the name, a library takes ``l2dl`` or the grade, never both. The timing models, parasitics and power differ. Power is not part of the drop-in, because the grade draws more and leaves the top a smaller share of the drop (Power below).

.. figure:: images/l2dl_fast_floorplan.png

   Final layout of ``l2dl_fast`` (run r45, ``make floorplan-picture LEVEL=l2dl_fast``), macros and registers coloured by unit and the spare islands in teal. The macros, the islands and the units' regions are those of ``l2dl``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``l2dl``, run r45
     - ``l2dl_fast``, run r45
   * - ``core_clk`` in func
     - 1.176 ns (850 MHz)
     - 1.000 ns (1 GHz)
   * - ``hclk`` in func, both clocks in shift
     - 2.5 ns, 10 ns
     - 2.5 ns, 10 ns
   * - Bound of the register crossing
     - 1.176 ns
     - 1.000 ns
   * - Bound of ``hresetn`` to ``ahb_hreadyout``, ``ahb_hresp`` and ``irq``
     - 1.176 ns
     - 1.176 ns
   * - Worst setup slack, SS
     - +62.7 ps
     - +32.1 ps, ``m_axi_wready`` into the skid registers of ``egress``
   * - Worst hold slack, FF
     - +5.7 ps
     - +7.6 ps
   * - ``core_clk`` insertion, SS and FF mean, ps
     - 188.8, 117.6
     - 186.4, 114.4
   * - ``hclk`` insertion, SS and FF mean, ps
     - 64.8, 39.6
     - 68.6, 42.6
   * - Quiet core cycles of the register file after a core reset
     - 32
     - 40
   * - Block cycles of the workload, time at the core clock
     - 9,315, 11.0 us
     - 9,315, 9.3 us

The insertion means of both levels are those of their sign-off reports. The reset paths to the AHB-Lite outputs keep their 1.176 ns bound at the grade, because a bound of one core period would leave them nothing after the 1.0 ns output delay. They keep +83.5 ps of their 176 ps in run r45 (``make paths``), and kept +63.3 ps in run r42. The longer quiet count keeps the guarantee of Known limits down to 100 MHz of ``hclk`` at the grade (Interface of l2dl, section Resets).

Clocks and resets
-----------------

``core_clk`` (850 MHz, 1 GHz at ``l2dl_fast``) and ``hclk`` (400 MHz) are asynchronous. Neither may be related to the other by a generated clock or clock group at the top level, because the block's crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one core period and would lose that bound under a clock group. ``core_rst_n`` and ``hresetn`` are asynchronous active-low resets, each synchronized inside the block. ``core_rst_n`` is also ARESETn of the stream slave and the AXI master, so the HARQ buffer and the interconnect on those interfaces must be reset with it or must tolerate its valids and readies falling in mid-transfer.

The register crossing costs about 7 ``hclk`` cycles (5 wait states) for each AHB-Lite transfer at 400 MHz, and 8 (7 wait states) for transfers issued back to back. Software that polls the block should poll ``irq`` or BLOCK_COUNT rather than STATUS in a tight loop.

The clock insertion delay at the registers is given below for balancing at the top level. Each figure is the arrival of the rising edge midway between its early and late values under the grade's derates, with the clock port driven by a ``BUFx2_ASAP7_75t_L`` and the hand-off parasitics (release 1.5, ``build/views/timing`` of run r45). The memories are not counted; their gates stand one tree level above the nearest register leaf, most of them behind a clock buffer of their own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS mean (range), ps
     - FF mean (range), ps
   * - ``core_clk``
     - 11,810
     - 188.8 (172.3 to 205.8)
     - 117.6 (107.2 to 131.6)
   * - ``hclk``
     - 112
     - 64.8 (63.9 to 65.8)
     - 39.6 (38.7 to 40.7)

Releases 1.2 to 1.4 had 184.2 ps (167.8 to 203.4) at SS for ``core_clk`` (run r33), and release 1.1 had 218.6 ps (204.7 to 236.4). The tree of release 1.2 was shorter than release 1.1's by about 34 ps, and the mean of release 1.5 is 4.6 ps above that of release 1.4.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Clock
   * - ``s_axis_*``
     - 530 ps each way
     - ``core_clk``
   * - ``m_axi_*``
     - 590 ps each way
     - ``core_clk``
   * - ``ahb_*``, ``irq``
     - 1.0 ns each way
     - ``hclk``
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - 2.0 ns each way in shift
     - both, 10 ns

Budgets count from the mean clock arrival at the block's registers. Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and every output to see 5 fF.

The budgets outside the block are the same at every level, in ns as above. At the grade the block keeps 176 ps less of each core-clock budget inside, as Specification of l2dl derives in section Speed grade at 1 GHz.

The committed constraints count each budget from a reference register near the mean arrival, which only a timed layout can find. The exported constraints give the same budgets as numbers against the clock ports. An input delay is the budget plus the clock's arrival at the reference register, and an output delay is the budget less it. Each mode has one file, so each side takes the arrival of one corner. Setup-side delays take that of SS and hold-side delays that of FF, the corners at which setup and hold bind. The file is therefore exact for setup at SS and for hold at FF. At other corners its port paths move by the difference of the arrivals, up to 89 ps on ``core_clk``. Input hold at SS and TT then reads short, and output hold at SS and TT and output setup at TT and FF read long, so port paths at those corners must be judged with the committed constraints.

An output path can read worse with the exported constraints than with the committed ones, by up to the clock path that its launching register shares with the reference register. The timer credits that shared path against the committed output delay, which counts from the reference register's clock pin, but a number cannot carry it. In run r40 ``s_axis_tready``, launched from the core's reset synchronizer, had +51.2 ps with the committed constraints and +33.2 ps with the exported ones, 18.0 ps of shared-path credit, and became the exported file's worst setup path. ``make check-sdc-readback`` allows an output path this difference up to the reference register's early-to-late clock spread (35.0 ps in run r40). A top that finds a port path short by no more than that should judge it with the committed constraints. Input paths are not affected.

A bound set with ``-ignore_clock_latency`` leaves the reference arrival out of an output delay, but not out of a number. Each such bound therefore has a twin to the output ports of its clock in the exported file, shortened by the arrival that their delays now hold. ``make check-sdc-readback`` times both files at every corner against the sign-off report.

Timing models
-------------

The models are written from the func mode with the clock ports undriven, so that the top's own clock driver sets the edge. The setup and hold arcs include the grade's derates. The delay arcs (clock tree paths, clock to output and the reset feedthroughs) are written without them, and the top must derate the model's cell as it derates every other cell (1.08 late, 0.95 early). With that derate no arc of any level's models is optimistic against the block's own timing at the same corner by more than 0.11 ps in run r45 (0.21 ps in release 1.4). The latest clock-to-output arcs read up to 2.8 ps long, because the block derates its wires by 1.05 and not 1.08. The table gives the arcs of four buses of ``l2dl`` from ``make check-view-arcs`` in run r45. Each figure is the worst bit of the bus, with the inputs driven and the outputs loaded as in the constraints, the clock port undriven and no clock uncertainty. ``make check-view-arcs`` holds every arc of both models to the block's own, port by port.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS model
     - SS block
     - FF model
     - FF block
   * - ``s_axis_tdata`` setup to ``core_clk``
     - 116.5
     - 116.4
     - 37.0
     - 36.9
   * - ``s_axis_tdata`` hold to ``core_clk``
     - 108.7
     - 108.8
     - 80.2
     - 80.3
   * - ``core_clk`` to ``m_axi_wdata``, max
     - 335.5
     - 334.0
     - 196.1
     - 194.9
   * - ``core_clk`` to ``m_axi_wdata``, min
     - 246.6
     - 246.6
     - 150.0
     - 150.0
   * - ``ahb_hwdata`` setup to ``hclk``
     - 70.7
     - 70.6
     - 32.8
     - 32.7
   * - ``ahb_hwdata`` hold to ``hclk``
     - 6.4
     - 6.4
     - 10.0
     - 10.0
   * - ``hclk`` to ``ahb_hrdata``, max
     - 187.6
     - 187.1
     - 105.2
     - 104.9
   * - ``hclk`` to ``ahb_hrdata``, min
     - 139.4
     - 139.5
     - 79.3
     - 79.3

All times are in ps. Up to run r33 the table gave the block's own hold as 87.1 ps at SS for ``s_axis_tdata`` and 16.8 ps at FF for ``ahb_hwdata``. The comparison had read the registers' negative hold times on those paths (-7.6 and -0.2 ps) as positive ones, and the models were right. Without the derate the delay arcs of the SS model are about 7% short (353.5 ps against 380.7 ps to ``m_axi_wdata`` in run r17).

Power
-----

The supply pins are the M9 straps of the block's mesh. Static drop is limited to 3% of the 0.7 V supply on each rail, and the limit is shared between the levels of the hierarchy, since their drops add. The block's own drop runs from its M9 pins to its cells, at the workload's average power with the macro powers that the level's limits state. The chip grid must hold the drop at the block's M9 pins to what the block leaves of the 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``, run r45
     - ``l2dl_fast``, run r45
   * - Core clock
     - 850 MHz
     - 1 GHz
   * - Workload power (TT)
     - 62.35 mW
     - 72.98 mW
   * - Macro power counted in the drop, ``fakeram_256x64`` and two-port macros
     - 4 mW and 2 mW
     - 4.71 mW and 2.36 mW
   * - Supply current at 0.7 V
     - 89.1 mA
     - 104.3 mA
   * - Static drop of the block, worst rail
     - 0.50% (3.5 mV, VSS)
     - 0.58% (4.1 mV, VSS)
   * - Drop left to the chip grid at the block's M9 pins
     - 2.50% (17.5 mV)
     - 2.42% (16.9 mV)

The supply current is the workload power over 0.7 V, the supply against which the drop figures are given (4.08 mV is 0.58%). The grade draws 17.0% more than ``l2dl``, most of it in the macros (53.32 mW against 45.56 mW), whose power follows the clock. Power is therefore not part of the drop-in. A top that may take either grade must hold the drop at the block's pins to the smaller share, 2.42% (16.9 mV) on each rail. In release 1.4 the grade left 2.41% (run r42). The derivative leaves 2.19% (Derivative above). Releases 1.0 and 1.1 drew 101.7 mW with a drop of 1.28% and 1.30%, before the macros' clocks were gated.

Test
----

The 16 scan chains run from ``scan_in[k]`` to ``scan_out[k]``. ``scan_mode`` must be high for the whole test, which bypasses both reset synchronizers so that the tester controls the resets directly. ``scan_en`` selects shift. Chain 0 starts with the ``hclk`` flops, followed by a lockup latch ahead of its ``core_clk`` flops. In shift both clock ports are driven by the tester at 10 ns, in phase. The order of the flops in each chain is listed in the scan-chain view (``l2dl.scan``, or ``l2dl_dual.scan`` at the derivative), from ``scan_in[k]`` to ``scan_out[k]``, with the elements that take the complement of the scan input marked, since ``SDFHx1_ASAP7_75t_L`` has only an inverting output.

From release 1.5 the chains also hold the 44 spare flops of each level (Spare cells below), and each chain takes two or three more flops.

In shift ``scan_en`` must stay high at every edge, since the shift constraints do not check hold from ``hclk`` into the D pins of ``core_clk`` scan flops (from release 1.6). ``hclk``'s leaves arrive well before ``core_clk``'s, so in a capture cycle, with ``scan_en`` low, the two clocks must not be pulsed on one tester edge. The test program captures each clock domain in a cycle of its own, as for any two domains whose trees are not balanced to each other.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains up to release 1.4
     - Chains from release 1.5, run r45
   * - ``l2dl``
     - 742 and 741 flops
     - 744 and 743 flops
   * - ``l2dl_dual``
     - 759 and 758 flops
     - 761 and 760 flops
   * - ``l2dl_fast``
     - 742 and 741 flops
     - 744 flops

Spare cells
-----------

From release 1.5 every level holds 884 spare cells for metal-only fixes, in 61 islands of LVT cells (Specification of l2dl, section Spare cells for metal-only ECOs (release 1.5)). Forty-four islands of 17 cells stand in two staggered rows under the macro row, and 17 islands of 8 cells stand in the free columns between the macros, one 16 um below the core's top and, beside the 42 um macros, a second one further down. Each island is named ``spare_sNN`` or ``spare_cNN``, and its cells carry that prefix (``spare_s05_nand1``). Every spare is fixed (FIXED in the DEF), and all are part of the netlist view and the GDS. They must stay where and as they are.

The inputs of the combinational spares are on tie cells of their own island, and their outputs are open. A check at the top that reads the netlist view will find these cells, and their open outputs and tied inputs are intended.

The 44 spare flops (``spare_sNN_flop``, ``SDFHx1_ASAP7_75t_L``) are scan flops of the chains. They hang on ungated leaves of ``core_clk``, except ``spare_s20_flop`` and ``spare_s22_flop``, which take ``hclk`` and stand in the ``hclk`` segment at the head of chain 0. Their D is tied low, so they load 0 in a capture cycle. The scan-chain view (``l2dl.scan``, or ``l2dl_dual.scan`` at the derivative) lists them in their places like every other flop.

A later metal-only fix of the block changes metal and via layers only, so the block's base layers stay as released. Its outline and pins stay too, and a top keeps its floorplan. The netlist, parasitics, timing models and GDS change with the fix and are handed off again. The floorplan DEF of each level in runs r44 and r45 is byte-equal to release 1.4's, so the spares do not move the outline or the pins of release 1.4.

Known limits
------------

The limits of this release that the chip team must allow for are listed below.

- Every AHB-Lite transfer that reaches the block while the core is in reset or not yet ready ends with ERROR and is not performed, so software must retry after a core reset until a transfer ends with OKAY. A transfer in flight when ``core_rst_n`` falls ends within five ``hclk`` edges, with or without ``core_clk`` (release 1.0 held it with wait states for the whole core reset). The guarantee that no transfer is performed twice or answered for another needs ``hclk`` of 100 MHz or more.
- ``core_clk`` must run for the core to leave reset, since its reset is released synchronously. A transfer to a core that is out of reset with ``core_clk`` stopped waits until the clock runs again, as in release 1.0. After a core reset that comes while ``core_clk`` is stopped, every transfer ends with ERROR until the core has run through its reset and quiet cycles. ``hclk`` may also be stopped during a core reset, or started only after the core has left reset at power-up. A transfer offered in the first two ``hclk`` cycles after it runs again then ends with ERROR and is not performed, and a retry is performed once the core is ready (release 1.8 answered every later transfer with ERROR in that case).
- A ``core_rst_n`` pulse must be wide enough to clear the flops of both its reset synchronizers. A pulse that only one of them takes resets one side alone. If only the bridge's synchronizer takes it, the core keeps its state, transfers end with ERROR for a few ``hclk`` cycles, and a write that ended with ERROR then may still have been performed. If only the core's takes it, the core is reset and transfers end with ERROR until it has left reset again. This follows from the design and is not simulated, since the testbench cannot make a pulse that one synchronizer misses.
- The memories have typical Liberty views only. The block's timing derates them by a further 10%, and their power and drop are estimates.
- The timing models cover the func mode. The shift mode is timed by the exported ``l2dl_shift.sdc`` on the netlist and parasitics.
- The exported constraints are exact for setup at SS and hold at FF, except that an output path may read worse by up to the clock path that its register shares with the reference register (18.0 ps in run r40). In release 1.9 the path from ``hresetn`` to ``ahb_hreadyout`` in ``shift`` reads 3.3 ps worse at SS than sign-off at ``l2dl_dual`` and 3.4 ps at ``l2dl_fast`` (run r57), since the layout's timing and sign-off took different reference registers for ``hclk``. Port paths at other corners and such output paths must be judged with the committed constraints, as described above.
- The LEF abstract carries no antenna figures, since the kit has no antenna rules.
- ``l2dl`` builds one AES-CTR engine (``AES_ENGINES`` = 1), and a workload block takes 9,315 core cycles against the specification's 12,000 for one engine. ``l2dl_dual`` builds two and takes 4,707 against 6,000. ``l2dl_fast`` builds one and takes 9,315 against 12,000, 9.3 us at 1 GHz.
- A model gives each input's port net as a lumped pin capacitance. Where a port buffer stands far from its pin, the model's setup arc can read optimistic against the block's own: 0.53 ps on ``s_axis_tdata[118]`` of the grade in run r41, whose buffer stood 24 um inside. The grade's port buffers stand within 5 um of their pins from run r42 (at most 0.11 ps). In release 1.4 ``l2dl`` and ``l2dl_dual`` keep their released placement, where their arcs pass within 0.21 and 0.15 ps. From release 1.5 placement pulls the port buffers of every level to within 5 um of their pins, and the models of all three levels pass within 0.11 ps (run r45).
