r30-recovery3: planned scan enable tree, port-register delay cells, clock buffers for far macro gates, registers sized at placement
===================================================================================================================================

The third recovery run, at commit e537602: ``make signoff FLOW_THREADS=6``
in a build folder of its own. The first try, at 4c767fd, stopped at the
tree stage (``ODB-0370``: the macro gates were ``dont_touch`` when they moved
behind their new clock buffer); e537602 frees them for that move. The
changes, each from a line of r28's and r29's reports:

- Scan enable tree: 24 enable pins under each ``BUFx6f`` at the leaves, six
  buffers under each ``BUFx12f`` above (four levels, 639 buffers).
- Delay cells at port-register ends again, with the start of the worst hold
  path read from the first of the paths that the timer returns.
- No second evening of the tree. Where a macro gate's clock pin misses the
  tree's slew aim (45 ps), the gates on that net get one ``BUFx16f`` of their
  own beside them. All six nets that carried gates got one (45.6 to 117.1 ps
  before).
- A register whose output transition is over 100 ps at placement takes the
  next drive of its scan flop (1,841 registers: 999 to ``SDFHx2``, 276 to
  ``SDFHx3``, 566 to ``SDFHx4``). Placement's slew repair then inserted 4,982
  buffers (6,479 in r29).
- The clock-layers check lets a macro's own ``ICGx8DC`` gate drive that
  macro's clock pins alone. It was seen to fail on a copy of r28's final DEF
  with the gates renamed to ``ICGx4_ASAP7_75t_L`` (18 nets).

Result
------

``flow/buffers.tcl`` on the final layout counted 61,213 placed cells. The
sign-off ran at the same time as those of runs r29 and r31 and, with the
machine loaded to about twice its cores, was stopped after 1,597 s, once run
r31 had passed the same stages; up to then lock, size, design, placement,
structure, grid, macros, crossings, equiv, parasitics, electrical (no pin over
the slew limit), corners, slack, lvs, bench, exceptions, constrained, clocks,
sdc, rtl and coverage had passed. Its power, record and goals were not
reached.

.. list-table::
   :header-rows: 1

   * - Class
     - r28
     - r30
   * - Slew and load
     - 7,618
     - 6,216
   * - Slew buffers in the scan enable tree
     - 522
     - 161
   * - Hold, of which delay cells
     - 2,577, 621
     - 2,416, 336
   * - Hold at SRAM address, control and data
     - 540
     - 1,052
   * - Hold at port registers
     - 298
     - 309
   * - Hold at scan inputs
     - 622
     - 341
   * - Hold at other registers
     - 1,117
     - 714
   * - Clock tree (with the gates' clock buffers)
     - 733
     - 595
   * - Scan enable tree and lockup latch
     - 557
     - 640

What decided the next run
-------------------------

- Placed cells were still 213 over the goal. Behind unnamed logic hung 4,356
  slew buffers, 3,151 of them on nets of one to four loads. A placement trial
  that sized every kind of cell by the same rule (the next drive of its own
  kind, same function, family and threshold voltage, where its output is over
  100 ps) on r30's floorplan left 3,836 slew buffers at placement against
  4,982, with the cell area unchanged.
- The clock buffers in front of the macro gates took back the lead of the
  macros over the registers, and the hold cells at the macros' inputs rose
  from 540 to 1,052. Finding a tap for each gate that keeps both the slew aim
  and the lead was left for later.
- r29's rounds on extracted wires inserted no hold buffer at a margin of 5 ps
  after the route stage had padded to 8 ps, so the earlier stages take 5 ps
  too.
