r54-stopped-reset: first layouts of the mended core reset
=========================================================

A core reset that comes and goes while ``core_clk`` is stopped left
``core_active`` high and the register file's held answer in place, so the
next transfer could end OKAY with a value from before the reset. The first
mend (commit cad9430) had the bridge wait for ``core_active`` to be seen low
after such a reset, and reset the register file's handshake, quiet count and
access strobe from the reset synchronizer's output as well as from its
registered copy. The three levels were laid out from it side by side (``make
-k -j3 handoff-l2dl handoff-l2dl_dual handoff-l2dl_fast``, five threads
each, 14 minutes) with the constraints, flow and thread count of release 1.7.
``l2dl`` was recorded and checked. The record of ``l2dl_dual`` was stopped
once the spare fault below was read, and ``l2dl_fast`` was not recorded.

Sign-off and own checks
-----------------------

The record of ``l2dl`` passed, and its exceptions figure showed the reset's
reach::

    figures: bench_block_cycles=9315 synth_cells=50198 ... power_mw=62.464 period_ns=1.176 setup_slack_ns=0.02333 hold_slack_ns=0.007884 timed_endpoints=38133 exceptions=22 excepted_endpoints=4800 max_delays_ns=1.176
    SIGNOFF PASS l2dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare check failed at ``l2dl`` and at ``l2dl_fast`` (run by hand on the
grade's layout) and passed at ``l2dl_dual``::

    root area of core_clk: 163.52 0.00 169.56 15.93 um     (l2dl)
    FAIL spare_s22_inv0 stands in the root area of core_clk
    SPARES FAIL: 17 faults over 884 spare cells
    root area of core_clk: 163.52 0.00 172.96 21.87 um     (l2dl_fast)
    SPARES FAIL: 17 faults over 884 spare cells
    root area of core_clk: 164.59 0.00 167.84 12.15 um     (l2dl_dual)
    SPARES PASS: 884 spare cells in 61 islands

Every other own and view check passed at ``l2dl``.

Diagnosis
---------

The tree builder places the root buffer between the port and its children.
Here it put ``clkbuf_0_core_clk`` of ``l2dl`` at (168.8, 15.7) um and that
of the grade 21.6 um up, past island ``s22`` at (167.6, 11.9) um, which the
flow's 10 um keep-out round the port does not cover. The island then lay in
the box from the port to the root buffer. Releases 1.5 to 1.7 passed only
because their root buffers happened to stand lower.

With the access strobe taking the synchronizer's output, the asynchronous
path from ``core_rst_n`` reached every register of the file, so the
endpoints under the port's 1.176 ns bound grew from 2,970 to 4,800. The
grade's stream-ready path from the synchronizer ran through three slew
buffers and lost margin (``make paths PATHS_STAGE=final``). That this load
was the cause was not traced further, and run r55 shows the margin back::

    stream ready   15.1   10   10  u_core_reset_sync.stage2_n$_DFF_PN0_ -> s_axis_tready   (l2dl_fast, r50: +50.7)
    axi outputs    59.1   10    3  u_core_reset_sync.stage2_n$_DFF_PN0_ -> m_axi_awvalid   (l2dl, r50: +108.2)

Fixes
-----

- Only the handshake and the quiet count take the synchronizer's output, and
  the access strobe keeps the registered reset (commit deeb41c). An access at
  the first edge after a reset with ``core_clk`` stopped is cleared by the
  reset at the next edge, and no answer is given for it.
- Each clock's root buffer is placed 3 um over its port, inside the spares'
  clock keep-out, before the tree is balanced (commit 4452c79).

Both went into run r55.
