r18-congestion: global-route congestion of the final layout
===========================================================

The picture ``r18-congestion.png`` shows how full the global router's gcells
are on the final layout built from e049116. It was drawn by ``flow/congestion.tcl``, the recipe of ``make
congestion-picture``, on that build's final DEF with 4 threads. The same
script under ``make congestion`` writes the figures below to
``build/congestion/summary.txt``.

.. image:: r18-congestion.png

openroad draws the map, so the script drops the detailed wires in memory and
routes every net again on M2 to M7 over the final placement. The clock leaves
may use every one of these layers here, since the per-net layer ranges of the
route stage belong to the layout tool. Usage is counted against the tracks
left after blockages, so a gcell at 100% is full but not over. The macros are
shaded, and their gcells, their halos and the core margin are left out of the
figures. The band is the area under pair 4 (x 143.0 to 185.2 um, below the
macro row at 39.0 um), which holds ``regs``, the bridge and the clock roots.

The router ended with no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              675579        267930           39.66%             0 /  0 /  0
   M3              868235        350226           40.34%             0 /  0 /  0
   M4              697421        222700           31.93%             0 /  0 /  0
   M5              725942         69815            9.62%             0 /  0 /  0
   M6              623825        123317           19.77%             0 /  0 /  0
   M7              684270          3037            0.44%             0 /  0 /  0
   Total          4275272       1037025           24.26%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Layer
     - Mean usage, rest of core / band (%)
     - Gcells at 90% or more, rest of core / band (%)
   * - All layers
     - 47.9 / 68.9
     - 0.7 / 3.8
   * - M2
     - 59.2 / 77.4
     - 18.4 / 33.9
   * - M3
     - 49.4 / 59.4
     - 7.9 / 10.0
   * - M4
     - 36.7 / 64.0
     - 4.2 / 12.9
   * - M5
     - 22.3 / 23.9
     - 0.7 / 1.2
   * - M6
     - 32.4 / 60.6
     - 3.2 / 8.1
   * - M7
     - 7.4 / 9.1
     - 1.2 / 1.3

The band is the most crowded wide area of the block. Over all layers its
gcells are 69% full on average, against 48% in the rest of the core, and the
difference lies on the horizontal layers M2, M4 and M6. Two of the five most
crowded 5.4 um tiles lie in the band (82.9% at x 175.5, y 24.3 and y 35.1 um)
and two just east of it (83.7% and 82.8% at y 24.3 um, x 207.9 and 197.1 um).
The most crowded tile (88.5%) lies at x 256.5, y 45.9 um, below the
descriptor memories. The route stage's own global route wrote no congestion
report for this layout, and the detailed router ended with no markers.

The map was drawn once, on this layout. The router here is openroad's with
its default settings, not the layout tool's global route of the route stage,
and its clock leaves are free of the M2 to M5 range, so its usage differs
from what the route stage saw. A gcell is 0.57 um square and every layer has
some full gcells, so the worst single gcell says little, and the shares and
tile means are given instead. Timing and the detailed
router's own view of the band were not looked at here.
