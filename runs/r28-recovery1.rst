r28-recovery1: gated macro clocks, macros ahead of the registers, setup repair on failing paths, delay cells
================================================================================================================

The first recovery run, at commit f250b8e, after the goals were written from
run r27 (commit 17af0d6): ``make signoff FLOW_THREADS=8`` in a build folder
of its own, 34 minutes. Every change came from a line of the baseline's
reports (run r27):

- Each macro's clock is gated by its access enable in the SRAM wrapper, through
  ``clock_gate`` (chip enable of each ``fakeram_256x64``; write and read enable
  of each register file's write and read clock): 18 gates for 13 macros, with
  ``scan_en`` on their test enable. Cause: 41.2 of the macros' 42.9 mW of view
  power is their clock pins, toggling every cycle, while the workload uses each
  macro in 0.3 to 10% of cycles.
- The gates stand beside the macros' clock pins, hang from the tree one level
  above the nearest register leaf, after the tree is balanced, and are sized to
  ``ICGx8DC``. Cause: in r27 the macros were clocked 23 ps after the registers
  that launch into them at FF, and their 50 ps hold took chains of buffers.
- Setup repair changes only the cells of failing paths (a hook in
  ``tools/layout_hooks.tcl``). Cause: r27's repair after the tree sized 25,351
  cells and inserted 4,242 buffers for 12 endpoints.
- Scan chains visit their leaves nearest first among those clocked no later
  than the current one (5 ps at SS). Cause: 924 of r27's scan-input hold
  buffers sat on links from another leaf.
- One delay cell (``HB2xp67`` to ``HB4xp67``) at each macro input and register
  data or scan input whose hold need is above what one buffer gives, where
  setup allows it. Cause: chains of four to eight buffers in r27's hold report.

Result
------

::

    SIGNOFF FAIL l2dl (not signed off): 26 passed; failed: electrical, goals, record

- goals: ``power_mw`` 62.19, met (at most 91.63); ``placed_cells`` 62,820,
  missed (at most 61,000).
- electrical: two clock pins of macro gates over the 120 ps slew limit at SS,
  ``u_desc_ram.u_rlc.u_ram.u_read_gate.u_cell/CLK`` 124.7 ps and its write
  gate 124.5 ps. Eight gates hung on one net of the tree, with long wires to
  the macros.
- record: expected for a new layout.
- Own checks: ``check-clock-layers`` failed on the 18 macro gates, which drive
  the macro's pin with no tree buffer behind them, against the plan's rule for
  clock gates; ``check-sdc-readback`` failed, the exported constraints timing
  the inputs at 42.9 ps of setup slack at SS against sign-off's 47.2 ps (3 ps
  allowed). The others passed (clock tree 243.8 ps insertion and 68.1 ps skew
  over every register and macro clock pin at SS, SLVT 4.3%, scan shift, scan
  order, outline, reset, grade).
- Setup slack +47.2 ps at SS, hold +10.8 ps at FF, static drop 0.51%.

Power by part, r27 and r28:

.. list-table::
   :header-rows: 1

   * - Part or kind (mW)
     - r27
     - r28
   * - Macros (stated 42.0 and views)
     - 84.86
     - 45.56
   * - Clock tree and clock gates
     - 4.24
     - 4.19
   * - Sequential cells
     - 9.68
     - 9.72
   * - Combinational cells
     - 3.03
     - 2.72
   * - Internal
     - 52.92
     - 13.43
   * - Switching
     - 5.13
     - 4.99
   * - Leakage
     - 1.77
     - 1.77
   * - Total
     - 101.81
     - 62.19

Added cells by class (``flow/buffers.tcl`` on the final layout):

.. list-table::
   :header-rows: 1

   * - Class
     - r27
     - r28
   * - Setup repair
     - 4,706
     - 0
   * - Slew and load
     - 7,850
     - 7,618
   * - Hold, of which delay cells
     - 2,800, 0
     - 2,577, 621
   * - Hold at SRAM address, control and data
     - 727
     - 540
   * - Hold at port registers
     - 531
     - 298
   * - Hold at scan inputs (from another leaf)
     - 992 (924)
     - 622 (593)
   * - Hold at other registers
     - 550
     - 1,117
   * - Clock tree
     - 836
     - 733
   * - Removed by repair
     - -754
     - 0

What decided the next run
-------------------------

- Hold at other registers doubled. The hold report by endpoint pin shows 597
  of them at ``u_regs`` ends from ``u_ahb_bridge.xwdata`` in shift (325 in
  r27). A delay cell at each of these ends takes the place of buffers that
  hold repair shares ahead of the write data's fanout, so the delay cells go
  only to macro inputs and to register ends whose hold path starts at an
  input port.
- 509 of the slew buffers split the 527 leaf nets of the scan enable tree
  (24 enable pins of about 1 fF each under a ``BUFx4``).
- The setup repair without sizing left +47.2 ps of setup slack at SS.
- Placement's slew repair inserted 6,871 buffers; a placement trial at density
  0.75 inserted 6,529 (routing estimate's worst 1% at 1.12 of capacity against
  1.04), one with no cell padding 6,486.
- At FF the macro gate ``u_tb_buffer.g_pair[0].u_half0`` now clocks its macro
  at 118.8 ps (late) against 113.4 ps at the launching register, 23 ps earlier
  than in r27 relative to it; the address pin still takes two buffers.
