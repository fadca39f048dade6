Release 1.1 ECO
===============

Release 1.1 changed the bus behaviour at a core reset as an ECO on the routed layout of release 1.0. Release 1.2 folded the change into the RTL and laid the block out again, so the build and CI no longer use these files. They are kept as they ran at commit 50fd044 (tag ``v1.1``), where they stood at the paths below.

.. list-table::
   :header-rows: 1

   * - File
     - Path at 50fd044
     - Content
   * - ``rtl.patch``
     - ``eco/rtl.patch``
     - the RTL change on the 1.0 sources
   * - ``bench.patch``
     - ``eco/bench.patch``
     - the tests of the change on the 1.0 testbench
   * - ``eco1.mk``
     - ``flow/eco1.mk``
     - make rules of the ECO: patched sources, reference synthesis, layout change, GDS, views and sign-off
   * - ``eco1.tcl``
     - ``flow/eco1.tcl``
     - the layout change on the routed 1.0 database
   * - ``l2dl_eco1.toml``
     - ``signoff/l2dl_eco1.toml``
     - sign-off configuration of the changed layout

To run them, check out 50fd044, build release 1.0's layout and run ``make eco1-signoff``. Run r24 is their record.
