r33-recovery5: the layout of r31 with the pins of release 1.1
================================================================

Commit 1eb6b0c, the last recovery run: the flow of run r32 (the changes of
r28 to r31 and the hand-off SPEF from OpenROAD's extractor) with every pin
placed from the table of release 1.1's pins. ``make finish gds spef views``
at six threads in an empty build folder (floorplan copied from the check of
the table, synthesis from r32's build, both with equal inputs), then on that
build ``signoff run signoff/l2dl.toml --record``, which wrote
``runs/signoff.csv``, and the own and view checks (``make -k checks
check-views``), the readback once more after the sign-off report was
written. CI ran beside it on a clone of 1eb6b0c.

The floorplan's 479 pins, and the final DEF's, equal release 1.1's final DEF
shape for shape, in database units.

Result
------

::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS l2dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the record check does not apply. Both goals are met:
``placed_cells`` 60,286 (at most 61,000) and ``power_mw`` 62.38 (at most
91.63). Setup slack +49.1 ps at SS, hold +6.2 ps at FF (both modes), clock
skew 35.7 ps and latency 184.3 ps in sign-off's clock figures, clock slew
31.9 ps, static drop 0.50% on VSS and 0.50% on VDD, DRC 0, coverage 99.89%
of lines and 99.63% of branches, mutants 29 of 30 and 19 of 20, block cycles
9,315. The sign-off RTL check proved 11,881 of 11,883 registers and left two
to its random runs.

Every own check and view check passed: clock tree 222.4 ps of insertion and
38.3 ps of skew for ``core_clk`` over every register and macro clock pin at
SS; 16 chains of 741 and 742 flops shifted through; SLVT 4.2% of the final
netlist; outline 4.000 and 52.16%; clock layers with the macro gates; the
readback of the exported constraints exact where their arrivals are the
corner's own (setup at SS 48.7 against 49.1 ps, hold at FF 6.2 against
6.2 ps).

CI (``.ci/run``) passed on a fresh clone of 1eb6b0c with an empty HOME in
1,304 s (function 903 s, flow through placement 371 s, equivalence 24 s),
while this run's flow and sign-off ran on the same machine.

``make view-arcs`` on this build is the table of the integration notes; the
SS model's hold arc of ``s_axis_tdata`` is 15.2 ps below the block's own (at
FF they agree).

Added cells by class (``flow/buffers.tcl`` on the final layout):

.. list-table::
   :header-rows: 1

   * - Class
     - r27
     - r31
     - r33
   * - Setup repair
     - 4,706
     - 0
     - 0
   * - Slew and load
     - 7,850
     - 5,064
     - 5,050
   * - Hold, of which delay cells
     - 2,800, 0
     - 2,634, 446
     - 2,658, 288
   * - Hold at SRAM address, control and data
     - 727
     - 1,310
     - 1,159
   * - Hold at port registers
     - 531
     - 271
     - 373
   * - Hold at scan inputs
     - 992
     - 353
     - 426
   * - Hold at other registers
     - 550
     - 700
     - 700
   * - Clock tree (with the macro gates' clock buffers)
     - 836
     - 698
     - 604
   * - Scan enable tree and lockup latch
     - 335
     - 640
     - 640
   * - Removed by repair
     - -754
     - 0
     - 0

Power by part (mW):

.. list-table::
   :header-rows: 1

   * - Part or kind
     - r27
     - r33
   * - Macros (stated 42.0 and views)
     - 84.86
     - 45.56
   * - Clock tree and clock gates
     - 4.24
     - 4.12
   * - Sequential cells
     - 9.68
     - 10.19
   * - Combinational cells
     - 3.03
     - 2.51
   * - Internal
     - 52.92
     - 13.67
   * - Switching
     - 5.13
     - 4.94
   * - Leakage
     - 1.77
     - 1.77
   * - Total
     - 101.81
     - 62.38
