r29-recovery2: delay cells only where chains start at ports, stronger scan enable leaves, a second evening of the tree
========================================================================================================================

The second recovery run, at commit 6a088d4: ``make signoff FLOW_THREADS=6``
in a build folder of its own, beside the sign-off of run r28. The changes,
each from a line of r28's reports:

- Delay cells only at macro inputs and at register ends whose worst hold path
  starts at an input port.
- Scan enable leaf buffers ``BUFx6f`` in place of ``BUFx4``.
- After the macro gates hang on the tree, the tree is evened out once more
  for slew (``balance_clock_tree``) with a skew aim of 70 ps, so that the
  macros keep their lead.
- Placement density 0.75 (from 0.65).
- Hold margin of the rounds on extracted wires 5 ps (from 8).

Result
------

The layout reached the final stage and the whole sign-off ran: SIGNOFF FAIL
(electrical, goals, record). Placed cells 62,750 (r28: 62,820), power
62.01 mW, setup slack +52.3 ps at SS, hold +6.6 ps at FF. The electrical
check failed again:
eight macro gate clock pins over the slew limit, the worst
``u_egress.u_stage_high.u_read_gate.u_cell/CLK`` at 149.8 ps at SS. The
tree was different, and one level above the nearest leaf was now a net of
the second level of the tree (``clknet_2_*``), far from some macros. The own checks passed but the readback of the exported
constraints: they timed at 42.4 ps of setup slack at SS against sign-off's
52.3 ps. The same constraints timed with sign-off's SPEF in the layout tool
gave 52.0 ps; the layout tool's SPEF held 114.2 pF of wire capacitance
against sign-off's 104.5 pF (r27: 115.6 against 106.9 pF), so the hand-off
SPEF now comes from OpenROAD's extractor with the kit's rules (``make
spef``).

.. list-table::
   :header-rows: 1

   * - Class
     - r28
     - r29
   * - Slew and load
     - 7,618
     - 7,678
   * - Hold, of which delay cells
     - 2,577, 621
     - 2,571, 44
   * - Hold at SRAM address, control and data
     - 540
     - 430
   * - Hold at port registers
     - 298
     - 673
   * - Hold at scan inputs
     - 622
     - 415
   * - Hold at other registers
     - 1,117
     - 1,053
   * - Clock tree
     - 733
     - 610

What decided the next run
-------------------------

- Only 44 delay cells went in, none at port registers: the check for a path
  that starts at a port read the list of paths returned for all six scenes as
  if it held one path, and skipped every register end. The port registers
  took 673 hold buffers again.
- The second evening of the tree kept the macros' lead but spent the 70 ps
  skew aim on the registers: the tree stage reported 71.4 ps of skew on
  ``core_clk`` (25.8 ps in r28), and hold buffers at ``u_regs`` ends from
  ``u_regs`` rose from 187 to 373. It is taken out again; a gate whose clock
  pin misses the tree's slew aim gets a clock buffer of its own instead.
- The scan enable tree's slew buffers fell only from 522 to 444. Timed at
  placement, the two upper levels, 24 buffers under each, saw up to 652 ps of
  transition at the inputs of the 27 buffers of the middle level, and 131 ps
  at the leaf buffers' inputs, from which the leaf nets failed. The upper
  levels get six ``BUFx12f`` under each.
- Placement at density 0.75 inserted 6,479 slew buffers (6,871 in r28).
  Behind registers hang about 2,400 slew buffers in both runs; 11,660 of the
  11,860 scan flops are ``SDFHx1``. A register whose output transition is over
  100 ps at placement now takes the next drive of its scan flop before slew
  repair.
