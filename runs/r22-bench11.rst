r22-bench11: bench tests of the 1.1 core reset
==============================================

Release 1.1 ends an AHB transfer that is in flight when ``core_rst_n``
falls with the two-cycle ERROR response (Interface of l2dl, section
Resets). ``ahb_hresp`` rises by E3, the last response cycle is sampled at
E5 at the latest, and every later transfer is performed once with its own
answer or ends with ERROR and is not performed. The register file stays
quiet for 32 core cycles after it leaves reset, so that a request raised by
the bridge as it sees the reset is withdrawn before the core answers again,
for any ``hclk`` of 100 MHz or more. Release 1.0 held such a transfer with
wait states until the core had left reset.

The 1.1 bench is kept in eco/bench.patch against the frozen 1.0 bench, and
``make eco1-source`` applies it with the RTL patch. It adds three tests,
each chained with ``+chain`` after an existing reset test, so the bench
still has twelve runs. The tests observe only the ports.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Cases
   * - ``clock_stop``
     - ``+test=core_reset +chain=clock_stop``
     - ``core_clk`` stopped, then ``core_rst_n`` low for 10,000 ``hclk``
       cycles under a read and under a write waiting on the core, with the
       clock stopped after a quiet bus and in the first cycle after the
       transfer before. Transfers are offered at once after the response
       and every 2,500 cycles of the reset, then later transfers after the
       clock and the reset are back.
   * - ``pulse_phases``
     - ``+test=short_reset +chain=pulse_phases +hclk_period_ns=4
       +pulse_hclk_ns=6,10 +watchdog_ns=1000000``
     - 48 pulses of 0.2 to 1.1 ns under reads and writes in their data
       phase, at eight ``hclk`` phases, each followed at once by twelve
       pipelined transfers, first at 250 MHz. The 48 pulses are then
       repeated four times at 166 MHz and four times at 100 MHz, with each
       fall moved to another quarter of the core cycle in each pass.
   * - ``bridge_states``
     - ``+test=hclk_reset +chain=bridge_states``
     - The fall in the address phase (held and pulsed), after each edge of
       the data phase (before and after the core's answer and in the
       response cycle), in both ERROR cycles, with ``hresetn`` (``core_clk``
       running and stopped), ``hresetn`` alone in both ERROR cycles, writes
       from 0 to 31 cycles after the release, and the pulses of
       ``pulse_phases`` at 400 MHz.

Each later transfer writes a value that holds its register number and a
serial number, or reads a register whose value the bench knows. A write
performed but answered ERROR, a write performed twice and a read answered
with another transfer's data therefore show in the answers or in the read
back of all twelve registers after the case. The AHB master can issue
transfers back to back, the next address phase in the data phase of the one
before. ``+hclk_period_ns`` sets the AHB clock of a run, and
``+pulse_hclk_ns`` lists the further periods at which ``pulse_phases`` runs.
The bench changes the period at a falling edge of ``hclk`` between sweeps,
with the bus idle. Every other run keeps ``hclk`` at 400 MHz, and the runs
apply the clock periods of design.json.

A sweep at a slower clock checks each pulse as the first sweep does. The
transfer in flight must end by E5 with ``ahb_hresp`` high by E3 when it ends
with ERROR, the later transfers must be performed once with their own
answers or refused, and the twelve registers are read back. Before each
pulse of a slow sweep the bench waits for the ``hclk`` edge from which the
fall comes in the planned quarter of the core cycle, at least 20 ps from its
ends, and checks afterwards that it did. Every failure prints ``BENCH FAIL``
with the case and what was seen. A fall that would come 10 ps after a
``core_clk`` edge is moved by 5 ps, because the port check of that edge runs
in the same time step and would see ``core_rst_n`` low before the ports.

Slow hclk
---------

An earlier run of ``pulse_phases`` alone with ``+hclk_period_ns=6``, on the
RTL patch with the register file quiet for 8 cycles (eco/rtl.patch at
7699fdb), answered a write ERROR at E4 and still performed it::

   BENCH FAIL pulse_phases, case pulse 1, write, cycle 1885: read back after the reset: 0x050 read 0xa5100015, expected 0x00000000 mask 0xffffffff

The bridge raises the request in the edge where its own view of the reset
rises (E1) and withdraws it at E2. A simulator trace of case ``pulse 1,
write, hclk 6.0 ns, core quarter 1`` of the new sweep, a pulse 0.2 ns wide
and 0.38 ns after an ``hclk`` edge, shows the sequence in ns from the fall:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 0
     - ``core_rst_n`` falls, rises 0.2 ns later
   * - 5.6
     - E1, the bridge's view of the reset and ``xreq`` rise together
   * - 11.6
     - E2, ``xreq`` falls
   * - 12.5
     - ``core_active`` rises with the request still high in the
       synchronizer, and the write is performed
   * - 13.7
     - the synchronized request falls

The current eco/rtl.patch keeps the register file quiet for 32 cycles. The
earlier sweep had hit the hazard only through the phase of ``core_clk`` at
that time. At 166 MHz the same pulse passed at other core phases, so the
slow sweeps now move each fall through all four quarters of the core
cycle.

On the 8-cycle RTL patch the run fails, through three pulses at 166 MHz and
23 at 100 MHz, all writes with the fall in the cycle before the request is
raised::

   FAIL  bench        15 of 16 items passed, 428 s
   BENCH FAIL short_reset, case pulse 1, write, hclk 6.0 ns, core quarter 1, cycle 86104: read back after the reset: 0x050 read 0xa51002cd, expected 0x00000000 mask 0xffffffff
   BENCH FAIL short_reset, case pulse 1, write, hclk 6.0 ns, core quarter 2, cycle 129466: read back after the reset: 0x050 read 0xa5100429, expected 0x00000000 mask 0xffffffff
   BENCH FAIL short_reset, case pulse 1, write, hclk 6.0 ns, core quarter 3, cycle 172777: read back after the reset: 0x050 read 0xa5100585, expected 0x00000000 mask 0xffffffff
   BENCH FAIL short_reset, case pulse 1, write, hclk 10.0 ns, core quarter 0, cycle 217573: read back after the reset: 0x050 read 0xa51006e1, expected 0x00000000 mask 0xffffffff
   BENCH FAIL short_reset, case pulse 7, write, hclk 10.0 ns, core quarter 3, cycle 227752: read back after the reset: 0x134 read 0xa570070b, expected 0x00000000 mask 0xffffffff
   BENCH FAIL test short_reset: 26 errors

The other eleven runs pass there. With the current eco/rtl.patch every
pulse of the slow sweeps passes::

   pulses under 48 transfers at hclk 4.0 ns: 48 in flight, 36 of them ended with ERROR, responses ended by E4, at most 4 later ERROR
   pulses under 48 transfers at hclk 6.0 ns, core quarters shifted by 0: 48 in flight, 32 of them ended with ERROR, responses ended by E4, at most 2 later ERROR
   pulses under 48 transfers at hclk 10.0 ns, core quarters shifted by 3: 48 in flight, 32 of them ended with ERROR, responses ended by E4, at most 2 later ERROR

All eight slow passes print the same figures.

.. list-table::
   :header-rows: 1

   * - RTL
     - 250 MHz, 48 pulses
     - 166 MHz, 192 pulses
     - 100 MHz, 192 pulses
   * - Release 1.0
     - 36 fail
     - 108 fail
     - 116 fail
   * - 1.1, register file quiet for 8 cycles
     - pass
     - 3 fail
     - 23 fail
   * - 1.1, quiet for 32 cycles (eco/rtl.patch)
     - pass
     - pass
     - pass

The 1.0 counts come from a copy of the bench that does not stop after 30
errors, run outside sign-off. At 166 and 100 MHz the 1.0 RTL ends transfers
at E6 to E8, ERROR responses rise late, and writes after the pulse are
performed::

   case pulse 1, write, hclk 6.0 ns, core quarter 1: write 0x050 in flight at the fall of core_rst_n ended with OKAY sampled at E6, after E5
   case pulse 2, read, hclk 10.0 ns, core quarter 1: read 0x060 in flight at the fall of core_rst_n: ahb_hresp still low after E3
   case pulse 1, write, hclk 10.0 ns, core quarter 0: read back after the reset: 0x050 read 0xa51006e1, expected 0x00000000 mask 0xffffffff

Copies of the 1.1 register file that are quiet for 10, 12 and 14 cycles
fail at 100 MHz (22, 13 and 4 pulses). Copies quiet for 16 and 24 cycles
pass, and so does 16 cycles with the bridge's view of the reset delayed by
1.17 ns. In RTL simulation the request is withdrawn at E2 at the latest,
within 20 ns of the fall at 100 MHz. The interface allows up to three
``hclk`` cycles, which RTL simulation does not produce, so the 32 cycles are
checked here against the earlier withdrawal only.

Bench changes for the 32-cycle register file
--------------------------------------------

The 1.1 bench as it stood before these changes failed every run on the
current eco/rtl.patch, because its first transfers after the initial reset
came before the register file answered::

   FAIL  bench        0 of 12 items passed, 338 s
   BENCH FAIL workload, cycle 40: write 0x018 = 0xffffffff ended with ERROR
   BENCH FAIL short_reset, case sdap, cycle 56: read 0x000 ended with ERROR

The bench now reads ``ID`` after the initial reset until it ends with OKAY,
as ``short_reset`` already does after a pulse. With that change alone,
``bridge_states`` still failed, because all four transfers after the release
were performed only from an offset of 16 cycles and the test stopped at 15::

   BENCH FAIL hclk_reset, case ready again, cycle 56669: the transfers after the release were never both refused and performed

The test now offers them at 0 to 31 cycles after the release. The 8-cycle
and 1.0 RTL pass both changes, with all four performed from 5 cycles.

Release 1.0
-----------

``signoff run signoff/l2dl.toml --only lock,design,bench -j 4`` with the
1.1 bench fails the three runs that hold the new tests, and passes the other
nine::

   FAIL  bench        13 of 16 items passed, 371 s
   BENCH FAIL core_reset, case clock stop, read, core_clk stopped with the bus quiet, cycle 14908: read 0x040 in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   BENCH FAIL hclk_reset, case idle, write with core_rst_n falling 0.4 ns into its address phase, cycle 22672: write 0x040 in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   BENCH FAIL short_reset, case sdap, cycle 842: read 0x008 across a one-cycle core reset ended with OKAY, expected ERROR

The runs stop after 30 errors, and ``short_reset`` stops in the 250 MHz
sweep. The copy that does not stop gave these lines, among others::

   case clock stop, write, core_clk stopped with the bus quiet: write 0x050 in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   case pulse 1, write, hclk 4.0 ns: write 0x050 in flight at the fall of core_rst_n ended with OKAY sampled at E7, after E5
   case pulse 0, read, hclk 4.0 ns: read 0x040 ended with OKAY at E7 and returned 0x00000000, the register held 0xa500000d before the reset
   case data phase, read with core_rst_n falling 0.4 ns after edge 1: read 0x040 in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   case idle, write with core_rst_n pulsed 0.4 ns into its address phase: read back after the reset: 0x070 read 0xa5300035, expected 0x00000000 mask 0xffffffff
   case ERROR response, core_rst_n falling in its second cycle: later transfer 1 (write 0x144) ended with no response within 64 hclk cycles
   case hresetn in the first cycle of the ERROR response: read in flight at the fall of core_rst_n: ahb_hresp rose after E9, not by E3

Some cases pass on 1.0 because that release already behaves as 1.1 there.
These are the two resets together with ``core_clk`` running, the writes
after the release, falls after edges 4 and 5 of the data phase (the core
had answered), and 12 of the 48 pulses at 250 MHz.

Release 1.1
-----------

``make eco1-source`` and ``signoff run signoff/l2dl_eco1.toml --only
lock,design,bench -j 4`` pass every run. The report finds that the runs
applied ``hclk`` periods of 2.5 and 10.0 ns, since it takes the last period
of the ``short_reset`` run::

   PASS  bench        16 of 16 items passed, 410 s
   clock stop, read, core_clk stopped with the bus quiet: ERROR sampled at E4, hresp high from E3, next transfer ERROR
   reads in flight at a core reset: 6 ERROR, 4 OKAY with the fall in the wait states, 2 OKAY with it in the response cycle
   writes and reads after the release: ERROR at 16 of 32 offsets, all four performed from 16 cycles
   pulses under 48 transfers at hclk 2.5 ns: 48 in flight, 48 of them ended with ERROR, responses ended by E4, at most 5 later ERROR

Every transfer in flight ended by E4, one edge inside the bound.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 bench
     - 1.1 bench, 250 MHz sweep only
     - 1.1 bench with the slow sweeps
   * - ``core_reset``
     - 17 us
     - 120 us
     - 120 us
   * - ``hclk_reset``
     - 26 us
     - 95 us
     - 96 us
   * - ``short_reset``
     - 11 us
     - 48 us
     - 616 us
   * - All twelve runs one after another, wall time
     - 4.8 s
     - 5.7 and 5.9 s
     - 9.0 and 9.5 s

The first column is the 1.0 bench on the 1.0 RTL and the second the 1.1
bench before these changes on the 8-cycle RTL patch, both from earlier
passes. The last is on the current eco/rtl.patch. The wall times are two
passes of the run commands that sign-off wrote, on a shared machine. Sign-off counts 9.4 s of processor time
for the twelve runs, 3.8 s of it in ``short_reset``, against its aim of 40
s.

Test short_reset
----------------

With the 1.1 RTL the existing test ``short_reset`` failed at 400 MHz,
because it read ``ID`` at once after a one-cycle core reset and took an
ERROR response for a failure::

   BENCH FAIL short_reset, case sdap, cycle 548: read 0x000 ended with ERROR

A transfer after the pulse ends with ERROR until the bridge sees the core
ready again, so the test repeats the read of ``ID`` while it ends with ERROR
before the registers are checked. Its run is at 250 MHz, where the 1.0 RTL
fails its DR-8 check. At 400 MHz the pulses under transfers are covered by
``bridge_states``.

Changes to the bridge
---------------------

Copies of the 1.1 bridge with one change each ran the runs
``core_reset``, ``hclk_reset`` and ``short_reset`` with their chained tests
in the simulator, outside sign-off, on the current eco/rtl.patch.

.. list-table::
   :header-rows: 1

   * - Change to the 1.1 bridge
     - Failing tests
   * - Request kept high through the core reset
     - ``bridge_states``, ``pulse_phases`` at every ``hclk``
   * - Request raised with the old answer still in the synchronizer
     - ``clock_stop``, ``bridge_states``, and the bridge's own assertion
       in ``pulse_phases``
   * - Idle state takes the core as ready from ``core_active`` alone
     - ``clock_stop``, ``bridge_states``
   * - Wait states end with OKAY instead of ERROR at a core reset
     - all three
   * - Own view of the reset one edge late at every fall
     - none
   * - Own view two edges late
     - all three
   * - Own view 1.17 ns late, so a fall close to E1 is seen at E2
     - none
   * - Settle count not restarted at a core reset, or removed
     - none
   * - Reset taken before an answer that arrives in the same edge
     - none

A view one edge late ends the responses at E5, inside the bound. On the
8-cycle register file it failed ``pulse_phases`` from the 250 MHz sweep on,
through requests that the core performed after its quiet period. The 1.17 ns
delay is the case that the interface allows, and it ends the responses at
E5. The answer and the reset that reach the bridge in the same edge may end
either way. No case was found in which the settle count changes the ports
after a core reset, since the register file itself stays quiet after it
leaves reset.

Limits
------

The ports do not show whether the core's answer reached the bridge before
its view of the reset. A transfer in flight may therefore end with OKAY or
with ERROR, and the tests require both outcomes among the falls in the wait
states, not at a given edge. A write in flight is cleared by the reset
whether or not it was performed, so only a write performed after the reset
is seen, and a read performed after the reset is not seen at all. The view
of the reset at E2 for a fall close to E1, and so the withdrawal at E3,
cannot occur in RTL simulation. The slow sweeps run at 166 and 100 MHz
only, and the bench does not show the margin of the 32 cycles beyond what
the copies above give.

The ``short_reset`` run changes ``hclk`` during the run, and its watchdog is
raised to 1 ms. Only
lock, design and bench were run. Coverage, mutants and the gate-level runs
of the changed bench were not run, nor any layout step. The 1.0 counts, the
variant copies and the trace were taken with the simulator outside
sign-off.
