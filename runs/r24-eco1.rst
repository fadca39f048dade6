r24-eco1: the release 1.1 change as an ECO on the 1.0 layout
============================================================

Release 1.1 ends an AHB-Lite transfer in flight at a core reset with ERROR
(Interface of l2dl, section Resets). The RTL change is ``eco/rtl.patch``:
``ahb_bridge`` and the top gain a ``reset_sync`` of ``core_rst_n`` clocked by
``hclk`` and a registered copy of it, and ``regs`` stays quiet for 32 core
cycles after reset instead of 8. ``make eco1-source eco1-synth`` applies the
patches to a copy under ``build/eco1/src`` and synthesizes it as the reference
of the equivalence checks (50,352 cells).

``flow/eco1.tcl`` (``make eco1``) starts from the released database
``build/final/l2dl.odb`` and makes the change by hand from the RTL, with every
object found by name or by connection:

- the synchronizer (two ``DFFASRHQNx1``, the bypass ``AO22x1`` with its
  inverter, two tie cells, two inverters) on the ``hclk`` leaf of the
  ``hresetn`` synchronizer,
- in the bridge, the registered copy on the leaf of the state register,
  ``core_ready`` and its complement in place of ``active_sync`` at its two
  readers, an AND in front of the D pins of the settle count, ``settled`` and
  ``xreq``, and the drop from ACCESS to ERROR in front of the state and error
  flag,
- in the register file, two count bits on the leaf of the other three and
  ``core_active`` waiting for them.

Fillers are taken out over 12 by 3 um around each group, every start cell is
locked through legalization, fill is put back, the wires of the changed nets
are removed and the router runs incrementally (global route between
``-start_incremental`` and ``-end_incremental``, then detailed route). The
stage takes about three minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal (set before the first measured run)
     - Final ECO
   * - Cells added
     - 100 at most
     - 33
   * - Cells removed
     - 100 at most
     - 0
   * - Start cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets rerouted
     - 150 at most
     - 71

The frozen check counts no fill, and 71 nets against 59 that the script
touched, since the router also rerouted some neighbours. The goals were written from the
change list of the first form (22 cells), while the script was being
brought up and before the frozen check had measured any run, and were not
changed when the count grew to 33 cells.

What failed on the way
----------------------

The first trial sign-off of ``l2dl_eco1`` (22 cells, 40 nets rerouted) passed
22 checks and failed these:

::

    FAIL  crossings  fail reset/core_rst_n: core_rst_n to u_ahb_bridge.core_reset_q: stage 1 of 2
          (u_ahb_bridge.core_reset_q) must feed one flip-flop of its own clock and nothing else,
          and feeds u_ahb_bridge.response_error, u_ahb_bridge.settle_count[0], ... and 48 more
    FAIL  equiv      fail registers: 1 of 11863 registers' next states differ from the synthesised
          netlist: u_ahb_bridge.core_reset_q
    FAIL  rtl        fail registers: 1 of 11863 registers' next states differ from the RTL:
          u_ahb_bridge.core_reset_q
    FAIL  bench      fail run/test=short_reset: BENCH FAIL short_reset, case sdap, cycle 548:
          read 0x000 ended with ERROR

The script had taken ``scan_mode`` from the input of the ``hclk``
synchronizer's scan inverter. Synthesis had fed that inverter from the other
synchronizer's inverter, so the net was the complement of ``scan_mode``, and
the new bypass passed ``core_rst_n`` straight to the registered copy in
functional mode. Both resets' nets are now taken at their ports (behind the
input buffer where there is one). The rerun of the logic checks passed
structure, crossings, equivalence, frozen and the RTL check. The bench
failure was the 1.0 test reading at once after a reset pulse, which 1.1
answers with ERROR while the core is not ready. The 1.1 bench retries there.

The views of the next form failed their own check::

    SCAN_ORDER FAIL: chain 0: after u_ahb_bridge.u_core_sync.q[1]$_DFF_P_ the chain reaches nothing

``active_sync``'s flop drove one buffer, which fed both its logic readers and
the next scan input, and the script had moved that buffer to
``core_not_ready``. The readers are now found behind the buffers and moved
alone, so the chains are the same as in 1.0 (the written scan order differs
only in its first line).

The bench then showed a request performed though answered ERROR with
``hclk`` at 166 MHz (run r22), and the register file's quiet count grew to
32 cycles (11 more cells). In the first layout with it, the two new flops
were created with bare brackets in their names, and the sign-off command's
DEF reader took them for bus bits::

    FAIL  parasitics  fail SS: 5 of 67941 loaded nets have no or partial parasitics (unrouted or
          open?): clknet_leaf_198_core_clk, u_regs.settle_count_3_n, u_regs.settle_count_3_next, ...

The names now carry the netlist's escaped brackets. The same layout had
placed one flop 20 um from its group (DPL-9537), since the cleared window was
full, and the window grew from 8 by 2 um to 12 by 3 um.

Timing
------

.. list-table::
   :header-rows: 1

   * - Scene
     - 1.0 setup / hold (ps)
     - 1.1 setup / hold (ps)
   * - func SS
     - 107.5 / 32.9
     - 107.4 / 32.8
   * - func FF
     - 136.2 / 12.0
     - 136.2 / 12.0
   * - shift FF
     - 136.2 / 11.8
     - 136.2 / 11.8

Figures from the layout tool on extracted wires (``build/eco/slack.txt`` of
1.0 and ``build/eco1/final/slack.txt``). No cell was added for timing. The
detailed router ended with no violation and check_antennas found none.

Sign-off of the final ECO
-------------------------

``signoff run signoff/l2dl_eco1.toml -j 8 --record`` on the final layout
(the script of commit ffd85a4) passed 22 checks, among them frozen, equiv, rtl,
crossings, structure, slack, electrical, clocks, sdc, parasitics, routing,
drc and lvs. Bench, coverage, mutants, gatesim, power and ir failed there
because the bench of that moment still made its first transfer before the
register file answered (32 quiet cycles); with the bench fixed,
``--record --only bench,coverage,mutants,gatesim,power,ir,goals`` passed all
of them (bench 16 of 16, 99.89% of lines and 99.63% of branches, 29 of 30
and 19 of 20 mutants, gate-level runs 24 of 24, 101.7 mW, drop 1.28% on VDD
and 1.30% on VSS). ::

    PASS  frozen       11 of 11 items passed
            note: clock_tree: frozen.except allows 5 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    figures: cells_added=33 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=71

The RTL check rests 3 of 37,157 compare points
(``u_tb_buffer.west_length[1]`` to ``[3]``) on random runs, one more than
for release 1.0, in the same population count.

The own checks on the ECO (``make eco1-checks``) passed on an earlier form of
the layout, the readback of the exported constraints aside, which needs the
sign-off report. The whole set ran again in the release run.
