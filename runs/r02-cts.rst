r02-cts: macro clock pins on the register tree
==============================================

The first tree was built on the netlist of r01 with the macros' clock pins
taken off the clock net, and each pin was then joined to the register leaf
net whose buffer stood nearest to it. The leaves near the macros are placed
among their registers, which lie well below the macro row, so the pins hung
at the end of long wires::

   clock: u_tb_buffer.g_pair\[3\].u_half0.u_macro/clk on clknet_leaf_97_core_clk, 58.966 um from its buffer
   u_egress.u_stage_low.u_macro/rclk      60.00  221.91 -161.91 (VIOLATED)
   core_clk network latency 112.2 (u_regs.xrdata[10]) to 322.3 (u_egress.u_stage_low.u_macro/rclk)

Each macro now gets a leaf buffer of its own, placed at its clock pins and
driven from the net above the nearest register leaf, so it is a sibling of
that leaf and sees the same depth of tree. In the second run hold repair
shrank these buffers to BUFx2 and BUFx3 to delay the macro clocks, and the
slew at their outputs rose to 310 ps. They are now BUFx12f and kept from
sizing, so hold into the macros is mended on the data side.

The register leaves also broke the 60 ps clock limit (76.8 ps at
``u_hdr_walker.u_sdu_decode.count_mac[3]``) with up to 64 sinks on a leaf.
Leaves are now held to 30 sinks within 20 um.

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - Nearest leaf net
     - Own buffer, sized by repair
     - Own BUFx12f, 30 sinks a leaf
   * - Register latency (ps)
     - 233 to 257
     - 201 to 233
     - 214 to 246
   * - Worst macro clock slew (ps)
     - 222
     - 310
     - 62.5
   * - Worst register clock slew (ps)
     - 76.8
     - 54.2
     - 54.6
   * - Setup / hold slack, worst scene (ps)
     - 58.5 / 14.7
     - 76.2 / 14.6
     - 66.3 / 14.7

The third column is on the netlist of r03, the first two on that of r01.
The 50 fF of a descriptor or staging macro's two clock pins still took a
BUFx12f to 63 ps, so the macro buffers are now BUFx16f.

The lockup latch's net was held from repair by the placement step and had
169 ps of slew over a 56 um wire to the next chain flop. It is now freed
before repair.
