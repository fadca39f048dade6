r22-bench11: bench tests of the 1.1 core reset
==============================================

Release 1.1 ends an AHB transfer that is in flight when ``core_rst_n``
falls with the two-cycle ERROR response (Interface of l2dl, section
Resets). ``ahb_hresp`` rises by E3, the last response cycle is sampled at
E5 at the latest, and every later transfer is performed once with its own
answer or ends with ERROR and is not performed. Release 1.0 held such a
transfer with wait states until the core had left reset. The bench gained
three tests of this, each chained after an existing reset test with
``+chain`` (runs set in commit a20da57), and observes only the ports.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Cases
   * - ``clock_stop`` (commit 1d576ef)
     - ``+test=core_reset +chain=clock_stop``
     - ``core_clk`` stopped, then ``core_rst_n`` low for 10,000 ``hclk``
       cycles under a read and under a write waiting on the core, with the
       clock stopped after a quiet bus and in the first cycle after the
       transfer before. Transfers are offered at once after the response
       and every 2,500 cycles of the reset, then later transfers after the
       clock and the reset are back.
   * - ``pulse_phases`` (commit d97aeb1)
     - ``+test=short_reset +chain=pulse_phases +hclk_period_ns=4``
     - 48 pulses of 0.2 to 1.1 ns under reads and writes in their data
       phase, at eight ``hclk`` phases, each followed at once by twelve
       pipelined transfers. The test fails unless the pulses cover every
       quarter of both clock cycles, and both span and miss an edge of each
       clock.
   * - ``bridge_states`` (commits 49ed1ec and 407d5c3)
     - ``+test=hclk_reset +chain=bridge_states``
     - The fall in the address phase (held and pulsed), after each edge of
       the data phase (before and after the core's answer and in the
       response cycle), in both ERROR cycles, with ``hresetn`` (``core_clk``
       running and stopped), ``hresetn`` alone in both ERROR cycles, writes
       from 0 to 15 cycles after the release, and the pulses of
       ``pulse_phases`` at 400 MHz.

Each later transfer writes a value that holds its register number and a
serial number, or reads a register whose value the bench knows. A write
performed but answered ERROR, a write performed twice and a read answered
with another transfer's data therefore show in the answers or in the read
back of all twelve registers after the case. The AHB master (commit
b92bebd) can issue transfers back to back, the next address phase in the
data phase of the one before, and ``+hclk_period_ns`` sets the AHB clock.
Every failure prints ``BENCH FAIL`` with the case and what was seen. A
fall that would come 10 ps after a ``core_clk`` edge is moved by 5 ps
(commit f194570), because the existing port check of that edge runs in
the same time step and would see ``core_rst_n`` low before the ports.

Release 1.0
-----------

``signoff run signoff/l2dl.toml --only lock,design,bench -j 4`` at commit
f194570 fails the three runs that hold the new tests, and passes the other
nine::

   FAIL  bench        13 of 16 items passed, 398 s
   BENCH FAIL core_reset, case clock stop, read, core_clk stopped with the bus quiet, cycle 14891: read 0x040 in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   BENCH FAIL hclk_reset, case idle, write with core_rst_n falling 0.4 ns into its address phase, cycle 22655: write 0x040 in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   BENCH FAIL short_reset, case sdap, cycle 815: read 0x008 across a one-cycle core reset ended with OKAY, expected ERROR

The runs stop after 30 errors, so each test was also run alone on the 1.0
RTL outside sign-off, with a copy of the bench that does not stop. Lines
from those runs::

   case clock stop, write, core_clk stopped with the bus quiet: write 0x050 in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   case pulse 1, write: write 0x050 in flight at the fall of core_rst_n ended with OKAY sampled at E7, after E5
   case pulse 0, read: read 0x040 ended with OKAY at E7 and returned 0x00000000, the register held 0xa500000d before the reset
   case data phase, read with core_rst_n falling 0.4 ns after edge 1: read 0x040 in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   case data phase, read with core_rst_n falling 0.4 ns after edge 9: read of ID in flight at the fall of core_rst_n ended with no response within 64 hclk cycles
   case idle, write with core_rst_n pulsed 0.4 ns into its address phase: read back after the reset: 0x070 read 0xa5300035, expected 0x00000000 mask 0xffffffff
   case ERROR response, core_rst_n falling in its second cycle: later transfer 1 (write 0x144) ended with no response within 64 hclk cycles
   case core_rst_n with hresetn in the wait states, core_clk stopped: write in the first cycle after hresetn rose ended with no response within 64 hclk cycles, the core is in reset
   case hresetn in the first cycle of the ERROR response: read in flight at the fall of core_rst_n: ahb_hresp rose after E9, not by E3

Some cases pass on 1.0 because that release already behaves as 1.1 there.
These are a fall in the first ERROR cycle of a wrong-size write, the two
resets together with ``core_clk`` running, the writes after the release,
falls after edges 4 to 6 of the data phase (the core had answered), and 14
of the 48 pulses at 250 MHz.

Release 1.1
-----------

``make eco1-source`` and ``signoff run signoff/l2dl_eco1.toml --only
lock,design,bench -j 4`` at commit f194570 pass every run, and the report
finds that the runs applied ``hclk`` periods of 2.5 and 4.0 ns::

   PASS  bench        16 of 16 items passed, 362 s
   clock stop, write, core_clk stopped with the bus quiet: ERROR sampled at E4, hresp high from E3, next transfer ERROR
   reads in flight at a core reset: 6 ERROR, 4 OKAY with the fall in the wait states, 2 OKAY with it in the response cycle
   writes and reads after the release: ERROR at 5 of 16 offsets, all four performed from 5 cycles
   pulses under 48 transfers: 48 in flight, 48 of them ended with ERROR, responses ended by E4, at most 2 later ERROR
   pulses under 48 transfers: 48 in flight, 39 of them ended with ERROR, responses ended by E4, at most 1 later ERROR

The two ``pulses`` lines are from 400 MHz and 250 MHz. Every transfer in
flight ended by E4, one edge inside the bound.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before
     - Simulated after
   * - ``core_reset``
     - 17 us
     - 120 us
   * - ``hclk_reset``
     - 26 us
     - 95 us
   * - ``short_reset``
     - 11 us
     - 48 us
   * - All twelve runs one after another, wall time
     - 4.8 and 4.8 s (1.0 bench, 1.0 RTL)
     - 5.7 and 5.9 s (1.1 bench, 1.1 RTL)

The wall times are two passes of each, taken in turn on a shared machine
from the run commands that sign-off wrote. The slowest pass of the 1.1
bench seen on the day, under a heavier load, took 9.4 s.

Test short_reset
----------------

With the 1.1 RTL the existing test ``short_reset`` failed at 400 MHz,
because it read ``ID`` at once after a one-cycle core reset and took an
ERROR response for a failure::

   BENCH FAIL short_reset, case sdap, cycle 548: read 0x000 ended with ERROR

A transfer after the pulse ends with ERROR until the bridge sees the core
ready again, so the test now repeats the read of ``ID`` while it ends with
ERROR before the registers are checked (commit 73304ed). Its run is now at
250 MHz, where the 1.0 RTL fails its DR-8 check. At 400 MHz the pulses under
transfers are covered by ``bridge_states``.

Limits
------

The ports do not show whether the core's answer reached the bridge before
its view of the reset. A transfer in flight may therefore end with OKAY or
with ERROR, and the tests require both outcomes among the falls in the wait
states, not at a given edge. A write in flight is cleared by the reset
whether or not it was performed, so only a write performed after the reset
is seen. The view of the reset at E2 for a fall close to E1 cannot occur in
RTL simulation. A copy of the 1.1 bridge that delays ``core_rst_n`` by 1.17
ns before its registered copy, the port's budget, passed all three tests,
with responses ending at E5.

The 1.1 behaviour holds at 400 and 250 MHz. With ``+hclk_period_ns=6`` the
write of case ``pulse 1`` ends with ERROR at E4 and is performed after the
pulse::

   BENCH FAIL pulse_phases, case pulse 1, write, cycle 1885: read back after the reset: 0x050 read 0xa5100015, expected 0x00000000 mask 0xffffffff

Its waveform shows the bridge raising the request at E1, in the edge where
its view of the reset rises, and dropping it at E2, 6 ns later. The core
leaves its 8 quiet cycles while it still sees the request, and performs it.
At 5 ns and faster the request falls first. The interface gives ``hclk`` as
400 MHz and names no slower clock, so this was not taken as a failure of
the RTL.

Copies of the 1.1 bridge with one change each were run against the three
tests alone, with the simulator and outside sign-off.

.. list-table::
   :header-rows: 1

   * - Change to the 1.1 bridge
     - Failing tests
   * - Request kept high through the core reset
     - ``pulse_phases``, ``bridge_states``
   * - Request raised with the old answer still in the synchronizer
     - all three
   * - Idle state takes the core as ready from ``core_active`` alone
     - ``clock_stop``, ``bridge_states``
   * - Wait states end with OKAY instead of ERROR at a core reset
     - all three
   * - Own view of the reset one edge late at every fall
     - ``pulse_phases``
   * - Own view two edges late
     - all three
   * - Own view 1.17 ns late, so a fall close to E1 is seen at E2
     - none
   * - Settle count not restarted at a core reset, or removed
     - none
   * - Reset taken before an answer that arrives in the same edge
     - none

The 1.17 ns delay is the case that the interface allows, and the answer and
the reset that reach the bridge in the same edge may end either way. No case
was found in which the settle count changes the ports after a core reset,
since the core itself stays quiet for 8 cycles after it leaves reset.

Only lock, design and bench were run. Coverage, mutants and the gate-level
runs of the changed bench were not run, nor any layout step.
