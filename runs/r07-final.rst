r07-final: scan enable tree repaired
====================================

The tree, routing and ECO stages now lift the case analysis on scan_en for
their slew repair (r06). At the tree stage the repair found 471 slew misses
with the 10% margin and added 721 buffers, most of them in the scan enable
tree. Routing again left no marker, and the ECO stage met every limit.

The sign-off checks of timing and limits passed on this layout::

   PASS  electrical   13 of 13 items passed, 311 s
   PASS  slack        42 of 42 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 824 s

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - 106.3
     - 28.3
   * - func TT
     - 125.0
     - 16.5
   * - func FF
     - 135.4
     - 8.6
   * - shift SS
     - 106.3
     - 28.3
   * - shift TT
     - 125.0
     - 16.5
   * - shift FF
     - 135.4
     - 8.6

The clocks check passed as well: mean core_clk latency 211.6 ps at SS,
21.0 ps of skew, and at most 34.7 ps of clock slew at TT.

The tree builder reported 210.9 to 224.5 ps of register latency and 13.7 ps
of skew on core_clk at SS. The clock layer report passed (4,646 um of trunk
wire on M6 and M7, 59 um of pin access on M2 to M5, leaves on M2 to M5
alone), the router's checker found no marker after fill, and SLVT cells are
0.9% of the total. The layout has 74,958 cells besides taps and fillers, and
16,420 um2 of cell area.

The whole sign-off run (r06) was on the previous layout of the same
netlist. Structure, routing, DRC, LVS, IR drop, power and the function
checks were not run again on this one, whose change is buffers and sizes on
the scan enable tree and on a few data nets.
