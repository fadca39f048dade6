r09-place-buffers: placement without its own repair buffers
===========================================================

The r07 layout held 74,958 cells besides taps and fill, against 48,881 at
synthesis and the plan's estimate of about 50,000. Counting the final
netlist by instance name showed where the difference came from::

   18,742  rebuffer*      kept by timing-driven global placement
    5,976  hold*          hold repair after the tree and in the ECO stage
      704  load_slew*     slew repair
      448  input*, output*  port buffers

The timing-driven placer runs repair passes of its own and keeps their
buffers unless told otherwise. With 106 ps of setup slack left at sign-off,
most of them bought nothing. Both global placements now run with
``-keep_resize_below_overflow 0``, so the placer leaves the netlist alone.
Slew repair after placement then inserted 7,101 buffers on the long nets
that the placer's own passes had buffered before, and the repair after the
tree added 65 for setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - Cells besides taps and fill
     - 74,958
     - 64,660
   * - Cell area after the ECO stage (um2)
     - 16,420
     - 15,891
   * - Setup slack after placement, estimated wires (ps)
     - 77.6
     - 2.0
   * - Setup slack, SS / TT / FF after the ECO stage (ps)
     - 106.3 / 125.0 / 135.4
     - 88.5 / 112.3 / 125.6
   * - Hold slack, worst scene (ps)
     - 8.6
     - 10.3
   * - Router markers
     - 0
     - 0
   * - Insertion and skew at SS, own check (ps)
     - 247.3, 25.2
     - 213.8, 29.6

The stages from placement to fill took about 15 minutes on 8 threads. The
remaining slew buffers (8,479 in the final netlist) and hold buffers
(5,471) are the next place to look for instances. Neither was changed in
this run.
