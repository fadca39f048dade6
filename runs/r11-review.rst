r11-review: first layouts of the reviewed RTL
=============================================

The second review's fixes (a staging register and two loaded keys in each
key slot, the key index through the walker and the job queue, COUNT 0 for a
PDCP PDU shorter than its header) grew the synthesized netlist from 48,881 to
50,044 cells and its area from 13,224.6 to 13,439.1 um2, macros included.
The floorplan sizes the die from that area at 52% and rounds the height up
to a multiple of 2.16 um, so the die grew one step, to 336.96 by 84.24 um::

   utilization    49.42% (synthesized netlist)
   OUTLINE FAIL: utilization 49.42% not within 2 points of 52%

The outline is frozen with the RTL, so the floorplan now keeps the frozen
height of 82.08 um and only reports the height it computes. In the frozen
die the same netlist starts at 52.1%, and placement came out 45 ps better.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11, die from the rule
     - r11, frozen die
   * - Die (um)
     - 336.96 x 84.24
     - 328.32 x 82.08
   * - Starting utilization
     - 49.4%
     - 52.1%
   * - Setup slack after placement, estimated wires (ps)
     - -22.1
     - 23.3
   * - Setup slack SS / TT / FF after the ECO stage (ps)
     - 91.4 / 114.4 / 127.2
     - 87.6 / 110.9 / 123.9
   * - Hold slack, worst scene (ps)
     - 9.9
     - 9.3
   * - Router markers
     - 0
     - 0

Both passes ran from synthesis to GDS in about 14 minutes on 8 threads.
Only the first pass went through a sign-off run, which was stopped once
the outline check had failed, and the crossings check passed in it. The
frozen-die pass was not signed off: ``KEY_STATUS`` was added before it
could be (run r12).
