Integration notes
=================

l2dl is delivered as a hard macro with its GDS, LEF abstract, an SS Liberty model that includes the aging derate, the final netlist, parasitics and the constraints of both modes. It sits in the strip between the LDPC decoder (north) and the L2 processor cluster (south), with the stream on the west edge, the AXI master on the east edge and everything else in the middle of the south edge. The north edge has no pins.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make gds``
     - kit cells merged, pins on the text and pin layers
   * - LEF abstract
     - ``make views``
     - pins and obstructions on M1 to M7, supply pins on M9
   * - Liberty, SS with aging
     - ``make views``
     - written from the routed design at SS with the grade's late derates, one corner per session
   * - Netlist
     - ``make finish``
     - scan chains stitched, clock tree and repair buffers in place
   * - SPEF
     - ``make finish``
     - extracted at each corner
   * - SDC
     - ``constraints/``
     - ``l2dl_func.sdc`` and ``l2dl_shift.sdc``, both reading ``grade.tcl``

The views are built from the committed sources by ``make``. None is committed.

Clocks and resets
-----------------

``core_clk`` (850 MHz) and ``hclk`` (400 MHz) are asynchronous. Neither may be related to the other by a generated clock or clock group at the top level, because the block's crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one core period and would lose that bound under a clock group. ``core_rst_n`` and ``hresetn`` are asynchronous active-low resets, each synchronized inside the block. ``core_rst_n`` is also ARESETn of the stream slave and the AXI master, so the HARQ buffer and the interconnect on those interfaces must be reset with it or must tolerate its valids and readies falling in mid-transfer.

The register crossing costs about 8 to 12 ``hclk`` cycles for each AHB-Lite transfer. Software that polls the block should poll ``irq`` or BLOCK_COUNT rather than STATUS in a tight loop.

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

Power
-----

The supply pins are the M9 straps of the block's mesh. The block's static drop must stay within its share of the grade's 3% rail budget, since the drops of the levels add. The block's own drop is reported by sign-off with the macro powers of the specification (4 mW for each ``fakeram_256x64`` and 2 mW for each two-port macro).

Test
----

The 16 scan chains run from ``scan_in[k]`` to ``scan_out[k]``. ``scan_mode`` must be high for the whole test, which bypasses both reset synchronizers so that the tester controls the resets directly. ``scan_en`` selects shift. Chain 0 starts with the ``hclk`` flops, followed by a lockup latch ahead of its ``core_clk`` flops. In shift both clock ports are driven by the tester at 10 ns, in phase. The order of the flops in each chain is in the final netlist.
