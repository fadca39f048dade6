r19-buffers: where the added cells come from, and scan order by leaf
====================================================================

The final layout of e049116 holds 370,398 instances. Without the fill and the
4,397 taps and end caps, 70,733 cells are placed, against 50,620 cells and 13
macros at synthesis. ``make buffers`` (``flow/buffers.tcl``, run by the layout
tool on the final DEF and SPEF) sorts every instance by the name that the
step which made it gives, and stops at a name that it does not know. It then
sorts the hold buffers by the endpoint of their worst hold path, and the slew
buffers by the driver of the net that they split.

.. list-table::
   :header-rows: 1

   * - Names
     - Step
   * - ``hold*``
     - hold repair after the tree, after global routing and in the ECO rounds
   * - ``load_slew*``, ``wire*``
     - slew and load repair after placement, after the tree, after global routing and in the ECO rounds
   * - ``rebuffer*``, ``remap*``
     - setup repair: buffers, and logic cones that it rebuilt
   * - ``clkbuf_*``, ``clock_macro_*``
     - the tree builder, and the macros' own leaf buffers of the clock tree stage
   * - ``input*``, ``output*``
     - port buffers
   * - ``scan_enable_buffer_*``, ``scan_lockup``
     - scan stitch
   * - a tie cell's name with ``_N`` added
     - copies of a tie cell, one for each pin that it held
   * - ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``, ``FILLER_*``
     - taps, end caps and fill

A hold buffer is counted by the pins that its output reaches through
buffers. For each pin the layout tool's timer finds the worst hold path to it,
or through it at a logic input, in each mode over the SS, TT and FF corners.
The endpoint of that path is a pin of a macro, a scan input, a register whose
path starts at an input port (or an output port), or another register, and
the buffer takes the first of these classes among its pins. It belongs to the
mode with the smaller slack, or to both when the two are within 1 ps. Slew buffers are counted by the driver of the
net, found back through buffers. Its logic cone, up to three cells deep and
without crossing a register, decides the class: a ``fakeram_256x64`` output
for the read path of the buffer pairs, ``u_cipher_ctl.ks_mem`` for the
keystream bus, a reset synchronizer or reset port for the reset tree,
``scan_en`` or a ``scan_enable_buffer`` for the scan-enable tree, and a port
or port buffer for the ports.

Cause
-----

On e049116 the scan inputs took 3,960 of the 6,055 hold buffers, all in
shift, and every macro and port endpoint was bound equally in both modes.
The kit's memory views ask 50 ps of hold at every input pin, and the
macros' inputs took 1,101 buffers. The scan inputs were by far the larger
class.

The chains are stitched after the first placement, before the tree exists.
Each chain takes a strip of the die and orders it by place, while the tree
builder later groups the registers into leaves of up to 30 sinks within
20 um. Then 7,322 of the 11,735 links of the core chains ran between two
leaves. A link from one flop's output to the next flop's scan input has
almost no delay, so a capturing leaf that is clocked later than the launching
one soon needs buffers. Of the 3,960 buffers, 3,924 sat on links between two
leaves and 16 on links inside one leaf.

Fix
---

``flow/scan_order.tcl``, which the clock tree stage sources once the tree is
balanced, reorders each chain leaf by leaf. A chain keeps its flops, and chain
0 keeps its hclk segment and the lockup latch ahead of the core flops. The
flops are grouped by the net on their clock pin. The leaves are visited
nearest first from the head of the chain, and so are the flops of each leaf.
The two stages of a synchronizer stay together. Buffers that are left without
loads are removed, and the repair after the tree buffers the new links as it
does any other net. Leaf changes fell from 7,322 to 768. The stages from the
clock tree to fill ran again with ``FLOW_THREADS=4 make finish`` in about 12
minutes, with scripts that differ from 591a599 only in a comment and a blank
line. A second
``make finish`` at 591a599 rebuilt the clock tree stage to the same DEF, so
the later stages were kept, and the figures below are those of 591a599.

Results
-------

.. list-table:: Cells by origin
   :header-rows: 1

   * - Origin
     - e049116
     - 591a599
   * - Synthesis (cells and 13 macros)
     - 50,633
     - 50,633
   * - Removed by repair
     - -790
     - -673
   * - Scan stitch
     - 360
     - 360
   * - Port buffers
     - 449
     - 449
   * - Clock tree
     - 593
     - 593
   * - Hold repair
     - 6,055
     - 2,914
   * - Slew and load repair
     - 7,795
     - 7,391
   * - Setup repair
     - 5,300
     - 4,290
   * - Tie copies
     - 338
     - 338
   * - Taps and end caps
     - 4,397
     - 4,397
   * - Final without fill
     - 75,130
     - 70,692
   * - Placed cells without taps and end caps
     - 70,733
     - 66,295
   * - Fill
     - 295,268
     - 306,230

.. list-table:: Hold buffers by endpoint and mode
   :header-rows: 1

   * - Endpoint
     - e049116
     - Mode
     - 591a599
     - Mode
   * - Memory data inputs
     - 725
     - both
     - 759
     - both
   * - Memory address and control inputs
     - 376
     - both
     - 421
     - both
   * - Scan inputs
     - 3,960
     - shift
     - 687
     - shift
   * - Registers from or to ports
     - 376
     - both
     - 416
     - both
   * - Other registers
     - 618
     - 355 shift, 260 both, 3 untimed
     - 631
     - 334 shift, 293 both, 4 untimed
   * - All
     - 6,055
     - 4,315 shift, 1,737 both, 3 untimed
     - 2,914
     - 1,021 shift, 1,889 both, 4 untimed

No hold buffer is bound by the functional mode alone. The two modes time
every path that both see with the same clocks and the same 10 ps of hold
uncertainty, so their slacks agree. Only shift times the scan inputs, and
only shift times the paths from the bridge's hclk registers into ``u_regs``
as one clock, which hold the other 355 shift buffers. On e049116 these had
19.6 to 131.2 ps of hold slack in shift, more than the 8 ps that repair aims
for. The untimed buffers drive scan-enable pins, which case analysis holds in
both modes. Their names fall among the last 1,273 hold buffers, those of the
ECO stage, which repairs with ``scan_en`` free. After the fix, 652 of the 687
scan-input buffers sit on links between two leaves.

.. list-table:: Slew buffers by net
   :header-rows: 1

   * - Net
     - e049116
     - 591a599
   * - 128-bit read path of the buffer pairs
     - 76
     - 76
   * - Keystream bus
     - 92
     - 93
   * - Reset tree
     - 11
     - 9
   * - Scan-enable tree
     - 342
     - 298
   * - Ports
     - 132
     - 140
   * - Others, on nets of 1 to 4 loads
     - 3,764
     - 3,436
   * - Others, 5 to 16 loads
     - 1,866
     - 1,784
   * - Others, 17 to 64 loads
     - 578
     - 555
   * - Others, over 64 loads
     - 934
     - 1,000
   * - All
     - 7,795
     - 7,391

The named buses take few slew buffers. Most of the others split nets of a
few loads, and about half of them are driven by unnamed logic (3,656 on
e049116).
Of the nets driven by registers, those of ``u_hdr_walker`` (802),
``u_tb_buffer`` (397) and ``u_regs`` (392) take the most. The slew buffers
were not changed here, and the counts are the starting point for later area
and power recovery.

.. list-table:: Timing from the ECO stage's own report (ps)
   :header-rows: 1

   * - Scene
     - Setup, e049116
     - Setup, 591a599
     - Hold, e049116
     - Hold, 591a599
   * - func SS
     - 107.9
     - 91.5
     - 29.3
     - 32.5
   * - func TT
     - 126.1
     - 113.7
     - 17.5
     - 19.8
   * - func FF
     - 136.4
     - 126.2
     - 10.2
     - 11.2
   * - shift SS
     - 107.9
     - 91.5
     - 25.7
     - 32.5
   * - shift TT
     - 126.1
     - 113.7
     - 17.5
     - 19.8
   * - shift FF
     - 136.4
     - 126.2
     - 10.2
     - 10.6

The worst setup path is the same in both layouts and in both modes: from
``hresetn`` through its port buffer and one gate to ``irq``, held to 176 ps
by the 1,176 ps maximum delay less the 1,000 ps output delay. It arrives at
68.1 ps on e049116 and 84.5 ps on 591a599, where it passes one more buffer
(``rebuffer127410``, 16.8 ps) that setup repair put on the ``hresetn`` net.
No scan link touches this path. Repair took a different course once the
chains changed. The cell area after the ECO stage fell
from 16,458 to 16,121 um2 and the routed wire from 603,589 to 555,094 um.
The detailed router ended with no markers. ``make check-scan-shift`` passed
on the new netlist (16 chains of 741 flops). The global-route map of r18,
drawn again on 591a599, shows the band under pair 4 at 66.5% mean usage
(68.9% before) and no overflow.

The sign-off command's timing on e049116 (``build/signoff/full``) gave setup
slacks of 108.3, 126.4 and 136.5 ps at SS, TT and FF and a worst hold slack
of 10.1 ps (shift FF).

Not checked
-----------

The endpoint and mode of a hold buffer come from the final timing, after
every buffer is in place, not from the timing at the time it was inserted,
so a buffer that a later repair made redundant is still counted by its
present endpoint. The slew classes follow the driver's cone only three cells
back, and a bus bit that passes more logic falls under others. The mode is
taken from the layout tool's timer on the flow's SPEF, not from the sign-off
command's own timer. Equivalence was not run again on the reordered netlist.
