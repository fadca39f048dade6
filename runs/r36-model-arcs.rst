r36-model-arcs: the hold arcs of the timing models against the block's own
==========================================================================

The build is a rebuild of release 1.2 (commit be8a9c9) on this machine, up
to its final DEF, GDS, SPEF and views. Its stages were copied into this
branch's build folder, so ``make view-arcs`` and ``make check-views`` redid
only what the changes below touch. No view was written again. The views'
own timing of the committed constraints gives setup +48.7 ps at func SS,
hold +6.2 ps at FF, 15,649 um2 of cells and the insertion delays of the
integration notes, as in run r33.

``make view-arcs`` at commit 558c3cb gave the table of the integration
notes, all 16 rows equal to run r33's:

::

    SS hold                 s_axis_tdata  block    87.1 model    71.9
    FF hold                 ahb_hwdata    block    16.8 model    16.3

Cause
-----

The model was right. The comparison read the block's hold time from the
report line ``library hold time`` and took its absolute value. The worst
hold path at ``s_axis_tdata`` at SS runs from ``s_axis_tdata[54]`` through
its port buffer, an ``HB4xp67`` delay cell and a ``BUFx2`` to
``u_ingress.beat_data[54]``, an ``SDFHx1``. Its D pin sees a rising edge
of 9.3 ps against 42.8 ps at CLK, and there the register's hold time is
negative:

::

    176.675  176.675   clock network delay (propagated)
     10.000  186.675   clock uncertainty
     -7.573  179.102   library hold time
             179.102   data required time

Counted from the port pin without the uncertainty, the block asks
176.7 - 7.6 - 97.1 = 72.0 ps, where the comparison had 87.1 ps. The SS
model's hold table of that pin, read at an ideal clock edge and the 12.9 ps
that the ``BUFx2`` driver gives, is 71.9 ps. It agrees within 0.1 ps with
the block's path, with its late capture clock and its early data derates.
At FF the worst hold path at ``ahb_hwdata`` ends at an ``SDFHx4`` with a
hold time of -0.24 ps, which gave the 0.5 ps there. Why the difference came
with the delay cells at the stream registers was not traced, since the
layouts before them were not timed again.

Fix
---

Commit dcee4cf keeps the sign of the hold and setup times in the old
comparison. Commit 7f8b918 replaces that comparison by figures from the
timer's paths instead of report lines, for every port that has a port
delay. An input's arc is the required time of its worst path at the port
pin (the hold arc on a min path, the period less it on a max path), and an
output's is its arrival. ``make check-view-arcs`` compares both sides port
by port and is part of ``make check-views``, and ``make view-arcs`` prints
its table by port group.

.. list-table::
   :header-rows: 1

   * - Arc
     - Model
     - Block, before
     - Block, after
   * - SS hold, ``s_axis_tdata`` to ``core_clk``
     - 71.9
     - 87.1
     - 72.0
   * - FF hold, ``ahb_hwdata`` to ``hclk``
     - 16.3
     - 16.8
     - 16.3

Every other row of the table is unchanged.

Check
-----

The check passed on this build (``make -k check-views``):

::

    SS     hold                 s_axis_tdata    core_clk  128     72.0     71.9      0.11  ok
    FF     hold                 ahb_hwdata      hclk       32     16.3     16.3      0.05  ok
    untimed in the block and the model: ahb_haddr (2), ahb_htrans (1), m_axi_awaddr (4), m_axi_awburst (2), m_axi_awcache (4), m_axi_awlen (4), m_axi_awprot (3), m_axi_awsize (3), m_axi_bresp (1), scan_in (16)
    VIEW_ARCS PASS: 1724 arcs of the SS and FF models, none more than 0.5 ps optimistic against the block's own (at most 0.21 ps)

The most optimistic arcs are setup at ``s_axis_tdata`` (0.21 ps at SS and
0.20 ps at FF), and every hold arc is within 0.11 ps. The latest clock to
output reads 0.2 to 2.9 ps long on the model, since the shell derates the
model's whole arc by 1.08 where the block derates its wires by 1.05. The
untimed ports are outputs driven from tie cells, inputs that drive
nothing and the scan inputs, whose checks the func mode disables.

It failed on each spoiled input:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The SS model with the hold tables of ``s_axis_tdata[54]`` lowered by 1 ps
     - ``VIEW_ARCS FAIL: 1 fault over 1724 arcs, the first: SS hold s_axis_tdata[54]: model 70.87 against the block's 71.97 ps``
   * - The FF model without the hold arc of ``ahb_hwdata[23]``
     - ``VIEW_ARCS FAIL: 1 fault over 1723 arcs, the first: FF hold ahb_hwdata[23]: no arc in the model``
   * - A model folder that does not exist
     - ``VIEW_ARCS FAIL: the model session at SS stopped``
   * - A list with ``ps`` after one figure
     - ``VIEW_ARCS FAIL: ...arcs_block_SS.txt:6: cannot read 'hold ahb_haddr[2] hclk 3.09 ps'``
   * - The FF model's list missing
     - ``VIEW_ARCS FAIL: [Errno 2] No such file or directory``
   * - ``irq`` dropped from the FF model's list
     - ``VIEW_ARCS FAIL: FF: clock_to_output_max irq only in the block list``

The LEF, GDS and scan-order checks passed. The readback failed, since no
sign-off ran on this build and its report is missing.

Not checked
-----------

- The models cover the func mode at SS and FF. The shift mode and TT have
  none, and the check times neither.
- The reset ports are left out. Their paths are bounded by
  ``set_max_delay -ignore_clock_latency``, which a model cannot hold, and the
  resets' feedthroughs to the AHB-Lite outputs are not compared.
- Pessimism is printed but not judged, so a model that asks far too much of
  the top passes.
- Both sides are timed in the views' own sessions, not by sign-off, and the
  views were not tried in a top-level design.
- Neither the sign-off command nor CI ran on these commits.
