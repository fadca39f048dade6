r32-spef: the layout of r31 with the hand-off SPEF from OpenROAD's extractor
==============================================================================

Commit db3bac6 writes the hand-off SPEF with OpenROAD's extractor and the
kit's rules (``make spef``), keeps the layout tool's SPEF as
``final/l2dl_layout.spef`` and sets the flow's default thread count to 6, at
which r30 and r31 ran. The stages up to the ECO were copied from the build of
r31 into a new build folder, and ``make signoff`` redid the final stage (its
script had changed), the SPEF, GDS, views, the sign-off and the own and view
checks, in 44 minutes.

The final DEF is byte-equal to r31's, and every sign-off figure equals r31's
but the simulator's time. The sign-off failed on its record check alone, as
the figures of release 1.1 were still recorded:

::

    SIGNOFF FAIL l2dl (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and view check passed. The exported constraints now time
exactly as sign-off does where their arrivals are the corner's own:

::

    func   SS     setup      54.8      54.8    -0.0  exact ok
    func   FF     hold        5.2       5.2    -0.0  exact ok
    shift  SS     setup      88.6      88.6     0.0  exact ok
    shift  FF     hold        5.2       5.2    -0.0  exact ok
    SDC_READBACK PASS: 12 slacks of the exported constraints agree with sign-off

The clock tree check read 223.1 ps of insertion and 30.2 ps of skew for
``core_clk`` over every register and macro clock pin at SS with OpenROAD's
SPEF (226.1 and 32.6 ps with the layout tool's in r31). The new SPEF holds
104.2 pF of wire capacitance on r30's layout, against 113.9 pF in the
layout tool's, and sign-off's extraction reads 104.5 pF on r29's.

A run of the sign-off checks that the record check reads, with
``--record``, was started on this build and stopped before it wrote
anything, when the pins were found moved (below).

``make view-arcs`` on this build (SS and FF, block and model, each in a
session of its own):

::

    SS setup                s_axis_tdata  block    42.3 model    42.3
    SS hold                 s_axis_tdata  block   112.7 model    97.4
    SS setup                ahb_hwdata    block    65.0 model    65.0
    SS hold                 ahb_hwdata    block    18.9 model    18.9
    SS clock_to_output_max  m_axi_wdata   block   355.5 model   356.7
    SS clock_to_output_min  m_axi_wdata   block   259.8 model   259.8
    SS clock_to_output_max  ahb_hrdata    block   179.8 model   180.2
    SS clock_to_output_min  ahb_hrdata    block   137.3 model   137.2
    FF setup                s_axis_tdata  block     5.4 model     5.4
    FF hold                 s_axis_tdata  block    78.4 model    78.3
    FF setup                ahb_hwdata    block    27.2 model    27.2
    FF hold                 ahb_hwdata    block    17.5 model    16.6
    FF clock_to_output_max  m_axi_wdata   block   207.6 model   208.8
    FF clock_to_output_min  m_axi_wdata   block   158.7 model   158.7
    FF clock_to_output_max  ahb_hrdata    block   102.4 model   102.8
    FF clock_to_output_min  ahb_hrdata    block    80.2 model    80.1

The SS model's hold arc of ``s_axis_tdata`` is 15.3 ps below the block's own,
so at SS it is optimistic for hold at the top; at FF, where hold binds, the
two agree within 0.1 ps. The cause was not traced. The stream inputs now
reach their registers through delay cells, which the model writer may time
differently at SS.

What decided the next run
-------------------------

The pins of r27 to r32 are not those of release 1.1, which this release was
to keep: 347 of the 475 signal pins of r32's final DEF stand elsewhere than
in release 1.1's (362 in r27). ``place_pins`` places them by the netlist,
which changed with the fold and again with the gated macro clocks, within the
same edge regions. From commit 1eb6b0c ``flow/pins.tcl`` places every pin
from a table that ``flow/pin_table.py`` wrote from release 1.1's final DEF
(``flow/pin_placement.tcl``, as shapes in database units), and the
floorplan's 479 pins equal release 1.1's. The view-arcs table above is of
r32's layout, not of the release.
