r48-tap: the macro gates' buffer beside the upper net's sink, taken back
========================================================================

In run r47 the macro gates' own clock buffer hangs one tree level higher
and stands beside the gates, so its input wire runs from the upper net to
them. That wire loads the upper net, and every register below it is clocked
later (``core_clk``'s latest sink of ``l2dl`` 223.5 to 249.7 ps at SS).
This run placed the buffer beside the upper net's sink nearest to the gates
instead, where the net's wire already runs, so that the buffer drives the
wire to the gates itself (commit 0ae20a0). All three levels were laid out
from synthesis (``make handoff`` side by side) and read with ``make
buffers`` and ``make clock-lead``. No sign-off was run.

.. list-table::
   :header-rows: 1

   * - Figure (run r47 -> r48)
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Mean lead of the macros at FF, hold terms
     - -2.2 -> -5.8 ps
     - -10.5 -> -19.3 ps
     - +1.1 -> -6.5 ps
   * - Macro-input hold cells
     - 457 -> 639
     - 525 -> 844
     - 356 -> 638
   * - Register D from input ports
     - 178 -> 173
     - 340 -> 334
     - 310 -> 227
   * - ``core_clk`` latest sink at SS, skew
     - 249.7 -> 241.9 ps, 68.1 -> 73.0 ps
     - 224.8 -> 227.0 ps, 30.2 -> 44.7 ps
     - 222.5 -> 217.1 ps, 43.7 -> 38.4 ps
   * - Flow's setup at SS after the ECO stage
     - +49.4 -> +45.3 ps
     - +45.6 -> +36.6 ps
     - +28.8 -> +30.1 ps

Driving the long wire, the buffer's own delay grew by more than the upper
net's load had cost, so the macros were clocked later at every level and
the macro inputs took about 40 to 80% more hold cells. Only the grade's
input-port class fell, back near run r45's 213, which confirms that the
load on the upper net had made its stream registers later in run r47.
The change was taken back (commit 934897c), and the layouts built from that
commit repeat run r47's flow reports exactly.
