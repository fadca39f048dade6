r03-route: congestion from the unit regions
===========================================

The netlist of this run had changed in the header walker, the descriptor
writer and egress since r01. Placement with the unit regions of r01 went
through, but global routing stopped with overflow::

   [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 148% near (53.6, 53.6) um.
   [WARNING GRT-1285] 4538 nets must cross the edge of the area from (55.9, 0.0) to (151.1, 84.2) um, but at these settings the router counts 3766 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Without the layer adjustments of the first try (0.3 on M2 and M3, 0.15
above) 344 gcell edges still overflowed, all on the horizontal layers M2, M4
and M6, at the west edge of the walker region. The same check on the placed
database gave 27% of the die over capacity. A placement of the same netlist
with no regions gave 2%, but scattered the units: the header walker's
registers spread from 49 to 289 um and the register bank stood at 292 um,
far from the AHB pins.

The placer keeps other cells out of a region, so the rest of the logic was
packed around the regions, and the traffic between the walker and the west
end of the buffer crossed a crowded band. The regions now steer only the
first placement, from which the scan chains are stitched, and are lifted
before the incremental placement. The units keep their places:

.. list-table::
   :header-rows: 1

   * - Unit (x of the middle 80% of registers, um)
     - Regions kept
     - No regions
     - Regions lifted
   * - ``u_hdr_walker``
     - 61.8-140.3
     - 49.3-289.4
     - 55.8-142.1
   * - ``u_regs``
     - 146.9-189.5
     - 227.4-311.5
     - 151.1-197.2
   * - ``u_ahb_bridge``
     - 152.5-185.1
     - 216.2-281.6
     - 172.4-185.3
   * - ``u_cipher_ctl``
     - 208.5-253.8
     - 108.1-262.6
     - 208.7-254.9
   * - ``u_desc_writer``
     - 285.1-325.0
     - 301.5-332.7
     - 294.0-329.7
   * - Die over routing capacity
     - 27%
     - 2%
     - 3%
   * - Setup slack after placement, SS (ps)
     - -51.6
     - 52.5
     - 104.9

Hold repair at the tree stage with a 15 ps margin had added 6,447 buffers.
The margin is now 8 ps, since the routed stage repairs again on extracted
wires.
