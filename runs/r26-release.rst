r26-release: release run of l2dl_eco1 at commit 50fd044
======================================================

Commit 50fd044 adds one crossing entry to ``signoff/l2dl_eco1.toml``, for
``core_rst_n`` into the ``hclk`` domain through ``u_core_reset_hclk_sync``,
which the generic reset entry had covered before. Nothing that the build
reads changed, so the release run used the build of run r25 (commit
33a8e96), from a second clone at 50fd044 linked to the same build folder:
``signoff run signoff/l2dl_eco1.toml --release``. It ran beside the last
20 minutes of run r25.

::

    PASS  frozen       11 of 11 items passed, 777 s
            note: clock_tree: frozen.except allows 5 changes
    PASS  crossings    9 of 9 items passed, 458 s
    PASS  equiv        6 of 6 items passed, 822 s
    PASS  rtl          7 of 7 items passed, 1479 s
    PASS  mutants      2 of 2 items passed, 1874 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=9315 synth_cells=50517 die_area_um2=26949 core_area_um2=26067 cell_area_um2=9133
      wire_length_um=5.5271e+05 power_mw=101.66 period_ns=1.176 setup_slack_ns=0.10788 hold_slack_ns=0.011427
      timed_endpoints=38047 exceptions=21 excepted_endpoints=2034 max_delays_ns=1.176
    SIGNOFF PASS l2dl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    exit 0 after 1891 s

The report's ``release`` field is true.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - Goal
     - Measured
   * - Cells added
     - at most 100
     - 33
   * - Cells removed
     - at most 100
     - 0
   * - Start cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets rerouted
     - at most 150
     - 71

The frozen check held ports, pins, pin order, outline, placement and the
clock tree of the 1.0 layout, with the five new flops on existing leaves as
the listed exceptions, and M8, M9, V7 and V8 unchanged. The crossings check
gave the new entry its own item (2 crossings, the two synchronizer stages).
The ``l2dl`` level was not run again at 50fd044, since its configuration and
every file it reads are those of 33a8e96, signed off in run r25.
