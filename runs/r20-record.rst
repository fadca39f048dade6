r20-record: the bounded RTL with the scan chains in leaf order
==============================================================

This layout joins the two changes made after run r16: the RTL that reads no
array past its end (``rtl/cipher_ctl.sv``, ``rtl/desc_writer.sv``,
``rtl/xor_align.sv``, commits 65eaf76 and 1404f4e), and the scan order by clock leaf of run r19. It was built by
``FLOW_THREADS=8 make gds views`` at commit bba9673, synthesis to views in
about 20 minutes on a shared machine.

The first layout of the bounded RTL read each ring's pop counter through
the four-entry copy, which put the ring pick in front of the adder, and
its worst setup fell to 59.1 ps at SS on ``u_desc_writer.popped``. With each
ring counting its own pops the trial layout gave 90.7 ps, and its whole
sign-off passed every check except the record, whose cell area and wire
length had moved (SIGNOFF FAIL on ``record`` alone, as expected before
``--record``). The mutants drawn from the bounded RTL left the same two
survivors as before (3 and 90).

On this layout ``make equiv`` proved the placed netlist against the RTL with
x of the RTL free, and the recorded figures were renewed with
``signoff run signoff/l2dl.toml --record --only size,placement,routing,slack,power,sdc,constrained,exceptions,clocks``::

   PASS  slack        42 of 42 items passed, 338 s
   PASS  routing      6 of 6 items passed, 762 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=50558 die_area_um2=26949 core_area_um2=26067 cell_area_um2=9129.2 wire_length_um=5.5252e+05 power_mw=101.66 period_ns=1.176 setup_slack_ns=0.10788 hold_slack_ns=0.011339 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (e049116)
     - r20 (bba9673)
   * - Setup slack, SS / TT / FF (ps)
     - 108.3 / 126.4 / 136.5
     - 107.9 / 126.1 / 136.4
   * - Hold slack, worst scene (ps)
     - 10.1 (shift FF)
     - 11.3 (FF, both modes)
   * - Cells at synthesis, placed cells
     - 50,620, 70,720
     - 50,558, 66,689
   * - Hold buffers, of them on scan inputs
     - 6,055, 3,960
     - 3,309, 774
   * - Slew and load buffers
     - 7,795
     - 7,219
   * - Cell area (um2), routed wire (um)
     - 9,401, 604,595
     - 9,129, 552,516
   * - Power, workload (mW)
     - 101.9
     - 101.7
   * - Insertion, skew at SS (ps, sign-off clocks)
     - 205.1, 27.7
     - 218.1, 30.5

The cell counts come from ``make buffers`` on this layout. Of the 774 hold
buffers on scan inputs, 704 sit on links whose launching flop hangs on
another leaf, which the leaf order leaves where a chain moves from one leaf
to the next. Only this subset of the sign-off ran on this build;
the whole sign-off of the same commit from a clean checkout is run r21.
