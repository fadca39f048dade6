r49-slew: the clock transition held on the tree's inner pins
=============================================================

Run r47 broke the grade's 60 ps on clock nets at the inputs of the macro
gates' buffers, and release 1.5 at a few inner pins too (run r47, section
Clock transition). This run lays every level out again with two changes
to the tree stage (commit b41f2b0).

- The gates' buffer is tried at six places, in fifths of the way from the
  upper net's sink nearest to the gates up to the gates, and stays nearest the gates where
  its input and the gates' clock pins meet 50 ps at SS on the placement
  estimate (``clock_inner_slew``). Where no place on the upper net meets
  it, the buffer goes back on the gates' own net, as in release 1.5.
- A clock net whose pins miss the same aim has its driver taken one size
  up, up to four rounds.

The aim leaves 10 ps for routing: on run r47 the routed transition of the
pins over 60 ps came within about 5 ps of their estimate at the tree stage
(``clock_macro_tap_2/A`` 98.7 estimated, 103.9 routed;
``clkbuf_leaf_4_core_clk/A`` 80.7 and 79.0 ps).

No place on the upper net met the aim at ``l2dl`` (best 59.7 to 73.8 ps) or
at ``l2dl_dual``, so all their buffers went back on the gates' own nets.
At ``l2dl_fast`` five of its six buffers stayed on the upper net. The
layouts were read with the clock-tree check, and at ``l2dl`` and the grade
with ``make buffers`` and ``make clock-lead``. No sign-off was run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Worst clock-net transition at SS (clock-tree check)
     - 57.2 ps (``clkbuf_leaf_0__012706_/A``), pass
     - 72.3 ps at 8 pins of the east gates, fail
     - 56.0 ps (``clkbuf_1_0_0_core_clk/A``), pass
   * - ``core_clk`` skew and latest sink at SS
     - 42.1, 229.0 ps
     - 39.5, 235.1 ps
     - 42.6, 220.6 ps
   * - Mean macro lead at FF (run r45)
     - -9.0 ps (-11.9)
     - not read
     - -1.1 ps (-11.8)
   * - Hold cells: macro inputs, scan inputs, D from ports, D other leaf
     - 576, 274, 169, 41
     - not read
     - 533, 315, 350, 20

At ``l2dl_dual`` one buffer drives ten gates of the east end (``desc_ram``
and ``egress``), on the gates' own net and at ``BUFx24``, and their clock
pins still read 73.4 ps on the estimate and 72.3 ps routed. Run r50 gives
gates that lie more than 40 um apart a buffer each group (commit fa63e02).
At the grade the buffers on the upper net gave the macros 10.7 ps of lead
on the mean, and the registers below that net again came later, so the
input-port class grew to 350 (run r45: 213).
