r05-final: routed, filled and streamed
======================================

The run of r04 with all three descriptor macros placed MY routed with no
marker, and with the scan enable tree freed for repair the extracted wires
left no slew miss. The stages from the tree on took about 12 minutes on 8
threads.

Before the ECO stage one net missed the slew limit and hold was 7.2 ps at
the worst scene::

   rebuffer19603/A                       120.00  130.98  -10.98 (VIOLATED)
   [INFO RCX-0910] Routed: setup slack 106.420, total 0.000, hold slack 7.191, pins at or over limits 2.
   [INFO RCX-0911] Round 1 kept: setup slack 106.370, total 0.000, hold slack 9.802, pins at or over limits 0.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup after route
     - Hold after route
     - Setup after ECO
     - Hold after ECO
   * - func SS
     - 106.4
     - 23.9
     - 106.4
     - 29.2
   * - func TT
     - 129.2
     - 13.0
     - 129.2
     - 16.6
   * - func FF
     - 139.5
     - 8.1
     - 139.5
     - 10.0
   * - shift SS
     - 110.9
     - 21.2
     - 110.9
     - 29.2
   * - shift TT
     - 129.2
     - 13.0
     - 129.2
     - 16.6
   * - shift FF
     - 139.5
     - 7.2
     - 139.5
     - 9.8

Slacks are in ps on the layout step's own extraction, with TNS 0 in every
scene. The tree builder reported 210.7 to 223.5 ps of register latency and
12.7 ps of skew on core_clk at SS, and 73.6 to 74.6 ps on hclk. The
descriptor and staging macros' clock pins see up to 250 ps, since their
leaf buffers drive 50 fF.

The clock layer report of the final DEF gives 4,939 um of trunk wire on M6
and M7 and 69 um on M2 to M5, all within the pin access allowance of
0.5 um a pin. The leaf nets use M2 to M5 alone. The same report failed on
the routed DEF of r04's first try (four nets above the leaves with up to
22 um off M6 and M7, before the trunk nets were given their layers by net),
and on a copy of this DEF with a flop added to a clock gate's output net.

The final layout has 74,267 cells besides 4,397 taps and the fillers, and
16,410 um2 of cell area (63% of the core). The detailed router's checker
found no marker after fill.

Sign-off of this layout passed timing, clocks, routing, DRC, LVS, IR drop
and power, and failed four checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - electrical, slew
     - ``scan_enable_buffer_1_4/A`` at 120.8 ps, limit 120 ps
     - the layout step's own extraction read the net just under the limit
   * - electrical, port buffers
     - 50 ports meet logic with no buffer between
     - no stage buffered the ports
   * - structure
     - 20 constant outputs and 4 unread inputs not listed
     - AXI attributes fixed in egress, AHB bits that the bridge needs not
   * - goals
     - ``bench_block_cycles`` 9315, at most 6000
     - the design's cycle count, which the layout does not change

The repairs now keep 10% of each slew limit in hand, the placement step
buffers every port once the regions are lifted, and the sign-off
configuration lists the constant outputs and unread inputs with their
reasons. Sign-off figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF (ps)
     - 107.4 / 130.1 / 140.1
   * - Setup slack, shift SS / TT / FF (ps)
     - 112.2 / 130.1 / 140.1
   * - Hold slack, func SS / TT / FF (ps)
     - 29.3 / 16.6 / 9.7
   * - Hold slack, shift SS / TT / FF (ps)
     - 29.3 / 16.1 / 9.0
   * - Mean core_clk latency at SS (ps)
     - 213.9
   * - Clock skew (ps)
     - 23.8
   * - Worst clock slew at TT (ps)
     - 36.2
   * - Static IR drop, VDD / VSS
     - 1.27% / 1.30%
   * - Router and DRC markers
     - 0 / 0
