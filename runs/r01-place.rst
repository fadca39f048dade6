r01-place: unit regions
=======================

The first placement with unit regions spanned the whole south band under
each group of macros (pairs 2 and 3 for the header walker, pair 4 for the
register bank, the bridge and the reset synchronizers, the descriptor
macros for the cipher units, the staging macros for the descriptor writer
and egress). Only registers keep their unit's name after synthesis, so the
regions hold registers alone.

The placer reserves a region's area for its members, so the rest of the
logic was left with too little room::

   [INFO GPL-0019] Utilization:                    33.886 %     (cipher)
   [INFO GPL-0019] Utilization:                    22.547 %     (control)
   [ERROR GPL-0301] Utilization 106.090 % exceeds 100% in region top-level.

The suggested region type was handled alike. Each region is now as deep as
its members need at a density of 0.5, held against the macro row, or
against the south edge for the control group at the pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Before (um)
     - After (um)
     - Members
     - Density
   * - walker
     - 54.4-149.8, 1.1-41.1
     - 54.4-149.8, 12.5-41.1
     - 3721
     - 0.56
   * - control
     - 143.0-193.8, 1.1-41.1
     - 143.0-193.8, 1.1-17.6
     - 1137
     - 0.54
   * - cipher
     - 194.0-275.3, 1.1-41.1
     - 194.0-275.3, 16.0-41.1
     - 2795
     - 0.54
   * - east
     - 279.9-335.9, 1.1-41.1
     - 279.9-335.9, 22.0-41.1
     - 1453
     - 0.54

Placement then finished with a worst setup slack of 27.3 ps at SS on
estimated wires, against 82.0 ps without regions. Hold was not judged at
this stage.
