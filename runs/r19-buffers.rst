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
does any other net. Leaf changes fell from 7,322 to 768.

The first version (591a599) moved the chain's tail at the first buffer on the
way to ``scan_out``. Where placement's repair had hung that way on a buffer
that also fed logic, the logic moved with it. The scan shift check passed on
that layout, but the sign-off equivalence check found 95 of 11,860 registers
whose next state differed from the synthesized netlist (``u_desc_writer.alloc``
and ``cur_addr`` among them). From 3592059 the tail moves at the top of the
path that serves the scan output alone. The stages from the clock tree to
fill ran again at 3592059 with ``FLOW_THREADS=4 make finish`` in 10 minutes,
and the figures below are those of that run.

Results
-------

.. list-table:: Cells by origin
   :header-rows: 1

   * - Origin
     - e049116
     - 3592059
   * - Synthesis (cells and 13 macros)
     - 50,633
     - 50,633
   * - Removed by repair
     - -790
     - -798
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
     - 2,945
   * - Slew and load repair
     - 7,795
     - 7,408
   * - Setup repair
     - 5,300
     - 4,441
   * - Tie copies
     - 338
     - 338
   * - Taps and end caps
     - 4,397
     - 4,397
   * - Final without fill
     - 75,130
     - 70,766
   * - Placed cells without taps and end caps
     - 70,733
     - 66,369
   * - Fill
     - 295,268
     - 306,501

.. list-table:: Hold buffers by endpoint and mode
   :header-rows: 1

   * - Endpoint
     - e049116
     - Mode
     - 3592059
     - Mode
   * - Memory data inputs
     - 725
     - both
     - 733
     - both
   * - Memory address and control inputs
     - 376
     - both
     - 413
     - both
   * - Scan inputs
     - 3,960
     - shift
     - 698
     - shift
   * - Registers from or to ports
     - 376
     - both
     - 401
     - both
   * - Other registers
     - 618
     - 355 shift, 260 both, 3 untimed
     - 700
     - 380 shift, 316 both, 4 untimed
   * - All
     - 6,055
     - 4,315 shift, 1,737 both, 3 untimed
     - 2,945
     - 1,078 shift, 1,863 both, 4 untimed

No hold buffer is bound by the functional mode alone. A hold check does not
depend on the period, and both modes take 10 ps of hold uncertainty, so where
both time a path their slacks agree. Only shift times the scan inputs, and
only shift times the paths from the bridge's hclk registers into ``u_regs``
as one clock, which hold the other 355 shift buffers. On e049116 these had
19.6 to 131.2 ps of hold slack in shift, more than the 8 ps that repair aims
for. The untimed buffers drive scan-enable pins, which case analysis holds in
both modes. Their names fall among the last 1,273 hold buffers, those of the
ECO stage, which repairs with ``scan_en`` free. After the fix, 668 of the 698
scan-input buffers sit on links between two leaves.

.. list-table:: Slew buffers by net
   :header-rows: 1

   * - Net
     - e049116
     - 3592059
   * - 128-bit read path of the buffer pairs
     - 76
     - 76
   * - Keystream bus
     - 92
     - 93
   * - Reset tree
     - 11
     - 11
   * - Scan-enable tree
     - 342
     - 298
   * - Ports
     - 132
     - 139
   * - Others, on nets of 1 to 4 loads
     - 3,764
     - 3,438
   * - Others, 5 to 16 loads
     - 1,866
     - 1,797
   * - Others, 17 to 64 loads
     - 578
     - 548
   * - Others, over 64 loads
     - 934
     - 1,008
   * - All
     - 7,795
     - 7,408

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
     - Setup, 3592059
     - Hold, e049116
     - Hold, 3592059
   * - func SS
     - 107.9
     - 107.8
     - 29.3
     - 31.5
   * - func TT
     - 126.1
     - 126.0
     - 17.5
     - 18.8
   * - func FF
     - 136.4
     - 136.3
     - 10.2
     - 11.3
   * - shift SS
     - 107.9
     - 107.8
     - 25.7
     - 31.5
   * - shift TT
     - 126.1
     - 126.0
     - 17.5
     - 18.8
   * - shift FF
     - 136.4
     - 136.3
     - 10.2
     - 11.0

The worst setup path is the same in both layouts and in both modes, from
``hresetn`` through its port buffer and one gate to ``irq``, held to 176 ps
by the 1,176 ps maximum delay less the 1,000 ps output delay. The cell area
after the ECO stage fell from 16,458 to 16,115 um2 and the routed wire from
603,589 to 554,959 um. The detailed router ended with no markers, and
``make check-scan-shift`` passed on the new netlist (16 chains of 741 flops).

The whole sign-off of the e049116 layout passed, with setup slacks of 108.3,
126.4 and 136.5 ps at SS, TT and FF in both modes, a worst hold slack of
10.1 ps (shift FF) and 70,720 placed cells by its own count. On 3592059 the
sign-off command ran only its equivalence, slack and electrical checks
(``--only equiv,slack,electrical -j 4``), and all three passed::

   PASS  equiv        6 of 6 items passed, 295 s
   PASS  electrical   13 of 13 items passed, 538 s
   PASS  slack        42 of 42 items passed, 540 s
   figures: period_ns=1.176 setup_slack_ns=0.10811 hold_slack_ns=0.009691

Its setup slacks are 108.1, 126.2 and 136.4 ps at SS, TT and FF in both
modes, and its worst hold slack is 9.7 ps (shift FF), against 10.1 ps before.

Not checked
-----------

The endpoint and mode of a hold buffer come from the final timing, after
every buffer is in place, not from the timing at the time it was inserted,
so a buffer that a later repair made redundant is still counted by its
present endpoint. The slew classes follow the driver's cone only three cells
back, and a bus bit that passes more logic falls under others. The mode is
taken from the layout tool's timer on the flow's SPEF, not from the sign-off
command's own timer. On 3592059 the rest of the sign-off (the benches on
the netlist, structure, crossings, routing, DRC, LVS, power and drop) was not
run, and ``runs/signoff.csv`` was not recorded again. The global-route map
of r18 was not drawn on 3592059. The shift buffers on the bridge's paths
into ``u_regs`` (355 before, 380 after, with 19.6 ps and 20.1 ps or more of
hold slack in shift) were left in place.
