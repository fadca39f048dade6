Design review
=============

The plan was reviewed once before design work, against the requirements alone, by working concrete cases through it for ordinary operation, limits and mode changes, and budgets. Every finding below was fixed in the plan. The last column names the test or run that covers it, and its state at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - ``s_axis_tready`` was gated by the domain reset, which releases one cycle before the unit's registered reset, so a beat offered in the first cycle after ``core_rst_n`` was handshaken and wiped. After ``hresetn``, up to three AHB address phases fell in the bridge's reset and ended OKAY with nothing done.
     - Ports are gated by the registered reset of the unit behind them. The AHB address phase is captured in flops without reset and held with wait states until the bridge leaves reset.
     - Bench runs ``test=core_reset`` (a beat offered in the first cycle after release is stored) and ``test=hclk_reset`` (a write in the first cycle after release is performed). Both pass, also on the synthesized and final netlists (r08).
   * - DR-2
     - high
     - Clock gates on register banks and engines were enabled only by write strobes or job start, so a synchronous reset never clocked them. Keys and contexts survived ``core_rst_n``, and gated flops stayed unknown after power-up.
     - Each unit's registered reset is ORed into its clock-gate enables.
     - Bench run ``test=core_reset`` (every readable register at its reset value after a core reset, then a deciphered block). The four-state reset simulation. Gate-level runs from random starts. All pass in r08. Keys read as zero, so a key that survived a reset would only show in the deciphered data that follows.
   * - DR-3
     - medium
     - ``hresetn`` asserted as the bridge raised a request cleared the held address and data while the core sampled them, so the core could write a mix of old and cleared bits.
     - The held address, data, write flag and read data have no reset and load only while request and acknowledge are both low.
     - Sign-off crossings check with these words listed as qualified. Bench run ``test=hclk_reset`` with ``hresetn`` in the cycle of a write request (old or new value, never a mix). Both pass in r08.
   * - DR-4
     - medium
     - Stitching by location could end the hclk segment of chain 0 on a synchronizer's first stage, which then also drove the lockup latch, and the crossings check failed in ``func``.
     - The flop ahead of the lockup latch counts as a chain end.
     - Sign-off crossings in both modes on the stitched netlist. The scan shift simulation through every chain. Both pass in r08. The crossings check searches ``func`` only, since ``shift`` only shifts the chains.
   * - DR-5
     - high
     - On a bearer with a downlink SDAP header the job started at the SDAP byte, which NR sends in the clear, so every payload byte got the wrong keystream byte.
     - An SDAP bit in each bearer context moves the job start one byte later.
     - Model case and bench run ``test=sdap`` (NEA2 and NEA1 bearers with an SDAP header). Passes in r08.
   * - DR-6
     - high
     - RLC and PDCP D/C were not decoded. An RLC STATUS PDU (01 23 00) on an AM bearer became a cipher job of negative length, and a PDCP status report was deciphered.
     - D/C is decoded at both sublayers. Control PDUs get their records and no cipher job.
     - Model case and bench run ``test=control`` (RLC STATUS and PDCP status report on a ciphered AM bearer, among data PDUs). Passes in r08.
   * - DR-7
     - medium
     - Gating every ready by reset held ``ahb_hreadyout`` low through ``hresetn`` and stalled every master on the AHB layer.
     - ``ahb_hreadyout`` is high with OKAY during reset.
     - Bench run ``test=hclk_reset`` checks ``ahb_hreadyout`` and ``ahb_hresp`` through ``hresetn`` in mid-traffic. Passes in r08. From release 1.7 its chained test ``abandoned`` also checks them after pulses of any width under transfers in progress, refused or waiting on a stopped ``core_clk``, with a transfer in the first cycle after each release. On the RTL of release 1.6 it failed, since the bridge took one step on the abandoned transfer at the first edge after the fall and drove its result after the release.
   * - DR-8
     - medium
     - A ``core_rst_n`` pulse of one core cycle could fall between two hclk edges, leaving the core waiting for the request to fall and the bridge waiting for an acknowledge.
     - A request already high when the core leaves reset is answered with an error acknowledge and not performed. The bridge raises a new request only while the acknowledge is low.
     - Bench run ``test=short_reset`` (a one-cycle ``core_rst_n`` pulse during a register read, which ends with ERROR, and the next access works). Passes in r08.
   * - DR-9
     - medium
     - ``ICGx1`` reaches 60 ps of output transition at about 4.8 fF, so a gate driving a register bank directly gave about 325 ps.
     - The wrapper uses ``ICGx4``, and the tree builder buffers every gate's output net.
     - Sign-off electrical checks with the 60 ps clock transition, and the project's clock report at SS. Pass in r08: worst clock slew 34.7 ps at TT, and every clock-gate output drives only tree buffers.
   * - DR-10
     - medium
     - With ``regs``, ``ahb_bridge`` and ``hdr_walker`` in one band under pair 4, local density reached about 70% with the 128-bit buses and clock branches through it.
     - ``hdr_walker`` sits under pairs 2 and 3, and the band under pair 4 holds ``regs``, ``ahb_bridge`` and the clock roots.
     - Records r01 and r03 give the region densities and the global-route overflow of the first placed runs (22% of the die with regions kept through placement, 3% with them lifted after the first placement). Run r18 commits the global-route congestion map of the final layout (``runs/r18-congestion.png``, ``make congestion-picture``): no overflow on any layer, with the band under pair 4 at 69% mean gcell usage against 48% in the rest of the core. Run r21 draws the same map of the release layout (66% against 46%, no overflow).
   * - DR-11
     - medium
     - South-edge pins default to M5, so the net from the clock ports to the tree root would leave M6 and M7.
     - The clock ports are placed on M7.
     - The project's clock-layer report on the routed design. The clock ports are on M7 in the final DEF, and the clock-layer check passes in r08.
   * - DR-12
     - medium
     - Blocks sent back to back each wait for the read pass of the block before, so latency under load is about 5,500 cycles, against 3,250 for a lone block and a limit of 6,000.
     - ``block_cycles`` is the largest count over at least four reference blocks sent back to back.
     - The workload run's ``FIGURE block_cycles``, held by the locked goal. 9,315 cycles with one AES engine, open against the locked two-engine figure of 6,000 (see the README).

One further point was examined and left unchanged. Setting ``AES_ENGINES`` from trial synthesis could be read as adding logic to reach a size. The requirements let the count follow the trial area within one to three, and every engine raises throughput, so it is function. The README reports the count with its cell total and its ``block_cycles``.

Second review
-------------

A second reading of the plan against the requirements worked three more cases through it, after the whole sign-off had been run on the frozen RTL. Each case got a directed test, run first on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - RC-1
     - high
     - A MAC length that runs past the block end on a ciphered bearer queues a job for bytes that never come, and its leftover keystream deciphers the next block. A length shorter than the RLC and PDCP headers gives a negative job length.
     - Already handled for the job: the walker checks the length against the bytes left before it makes any record or job, writes an error record and passes the rest in the clear, and no job is made for an empty or negative range. One related miss was found and fixed: a PDCP data PDU shorter than its header got a COUNT built from the bytes present instead of 0.
     - Case ``bounds`` in bench run ``test=bounds +then=keys`` (lengths past the end on NEA2 and NEA1 bearers followed by a valid block, lengths shorter than the RLC header, than the PDCP header, and exactly the headers). On the frozen RTL only the short PDCP items failed (COUNT 0xFFFF0000 against 0). Passes after the fix.
   * - RC-2
     - high
     - Nothing stops the engine from overwriting ring slots that software has not read, so a slow reader loses data without an error.
     - Already handled: every ring has a READ_INDEX written by software, a full ring stalls the engine with ``STATUS.RING_FULL``, and only a block whose own records fill a whole ring drops a record, with ``STATUS.RING_OVERFLOW``.
     - A bench check on every run: each allocation a ring receives, counted from the AXI writes, must lie within 2^SIZE of the READ_INDEX that software last wrote. Runs ``test=ringfull`` (rings filled to 2, 16, 8 and 8 of 2, 16, 8 and 8 slots) and every other run pass it. Told that every ring is one SIZE smaller, the check fails on ``test=ringfull``.
   * - RC-3
     - high
     - A job queued with the old COUNT meets a new bearer context or key when it starts. An ALG changed to NEA0 would leave the XOR waiting for keystream, and a rewritten key gives the old COUNT with the new key.
     - Half handled: the context, ALG and key slot were already taken once at header parse and carried with the job, so nothing could hang. The key itself was read when the job started. Fixed: each key slot has a staging register and two loaded keys, a PDU takes the loaded key's index with its context, and a write of word 3 loads a key into the other bank only when no waiting PDU holds it. ``KEY_STATUS`` shows a waiting load.
     - Case and bench run ``test=rekey``: PDUs are frozen between parse and keystream by a full MAC ring while both keys and both contexts change. On the frozen RTL two PDUs came out with the old context and the new key (matching neither expected image). Passes after the fix. Case ``keys`` adds key words written alone, two loads at rest and a load that waits for jobs held in the job queue, read through ``KEY_STATUS``. Case ``keyload`` (run ``test=rekey +then=keyload``) loads one slot twice in consecutive transfers while jobs of both slots wait behind held write channels. On the RTL of release 1.6 a job third or fourth behind the issue pointer did not hold its bank, and a PDU parsed with the old key came out deciphered with the second new one. Passes from release 1.7.

The tests written for these cases found one fault that the review had not named. A beat that could not leave the walker's window while the beat queue was full took as its release count every subheader stepped until it left, including those in the next beat. With a ciphered PDU ending in that beat and six or more one-byte ciphered PDUs after it, the beat then waited for a range that the full range FIFO of ``xor_align`` could take only once the first PDU had finished, which needed the beat, and the engine stopped. The frozen RTL had the same fault. A held beat now keeps the count from the cycle the walk moved past it. Case ``dense`` (run ``test=control +then=dense``) hung before the fix and passes after it.

Review of the landed design
---------------------------

A review of the design as landed, after the whole sign-off had passed, found three faults in the RTL and the records. Each was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Outcome
     - Covered by
   * - R-1
     - medium
     - The RTL read 13 arrays past their end: the engine ports of ``cipher_ctl`` with one AES engine, the ring arrays of ``desc_writer`` at ring 0 and its list arrays above list 16, and the keystream part-select of ``xor_align``. Each read gave x in simulation and a free choice to synthesis, and the equivalence proof took every x of the RTL as a don't-care, which could hide a real mismatch.
     - Fixed. The engine ports and the ring and list arrays are read through copies with an entry for every index value, the keystream is rotated by a shift, and each ring counts its own pops. No index reaches the added entries, so the function is unchanged. The proof now leaves an x of the RTL free. The three compare points of ``u_tb_buffer.west_length`` that the sign-off RTL check leaves to random runs are the middle bits of a population count, as the verification notes explain.
     - The reference findings list no read past an array's end. ``make equiv`` proves the synthesized and the placed netlists with ``golden_x: free``. The bench, coverage, mutants and the whole sign-off passed on the layout of the bounded RTL (release run r21).
   * - R-2
     - low
     - The congestion map behind DR-10 was not committed, so the row rested on figures alone.
     - Fixed. The map of the final layout and the script that draws it are committed.
     - Run r18 and the DR-10 row above.
   * - R-3
     - medium
     - The final netlist held about 70,700 placed cells against 50,620 at synthesis, with about 6,000 hold buffers and 7,800 slew buffers, and no record said where they came from.
     - Scan inputs in ``shift`` took 3,960 of the 6,055 hold buffers. The chains were stitched at placement, before the tree, so 7,322 of 11,735 links ran between two clock leaves. Each chain is now reordered leaf by leaf once the tree is balanced, which leaves 768 such links. The slew buffers were left as they are, as the basis for later area and power recovery.
     - ``make buffers`` and run r19 (hold buffers 6,055 before and 2,945 after, 698 of them on scan inputs). Run r20 gives the counts of the release layout (3,309 hold buffers, 774 on scan inputs), and release run r21 passed the whole sign-off on it.

Review of the change for release 1.1
------------------------------------

Release 1.0 held an AHB-Lite transfer that was in flight when ``core_rst_n`` fell with wait states until the core had left reset, which could hang the fabric for the whole reset. The planned change ends such a transfer with ERROR. The plan of the change was reviewed by working cases through it, the interface's reset table and the RTL of ``ahb_bridge`` and ``regs``, and fixed before the change was made. Each finding is covered by a test of the release 1.1 bench (``eco/bench.patch``), which fails on the 1.0 RTL (run r22).

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - high
     - A power manager stops ``core_clk`` and then pulls ``core_rst_n`` low while a read is in ACCESS. The register file's registered reset and ``core_active`` are core-clock flops, so with no core edges ``core_active`` stays high, no acknowledge comes, and the bridge waits for the whole reset.
     - The bridge sees ``core_rst_n`` through a ``reset_sync`` of its own clocked by ``hclk`` (asserted at once, released after two ``hclk`` edges, bypassed in scan mode) and a registered copy. While that view or the synchronized ``core_active`` shows the core in reset, a transfer in ACCESS ends with ERROR and the request falls.
     - Test ``clock_stop`` (run ``test=core_reset``): ``core_clk`` stopped, then ``core_rst_n`` low for 10,000 ``hclk`` cycles under a read and under a write in ACCESS, with the bound of E-3 on each. It hangs on the 1.0 RTL (no response within 64 ``hclk`` cycles). From release 1.8 the chained test ``stopped_core_reset`` after it stops ``core_clk`` under a read, pulses ``core_rst_n`` with the clock stopped and offers a second transfer before the clock runs again, which must end with ERROR without ``core_clk``. On the release 1.7 RTL all 142 of its trials fail at every level, since the core was taken as ready after such a reset. At ``l2dl`` the second transfer waited for the clock in 138 of them, and ended OKAY in 4, the reads with their value from before the reset; at ``l2dl_dual`` and ``l2dl_fast`` it ended OKAY in 3 and 14 (run r56). The test passes in the release run of every level (run r56). From release 1.9 the chained tests ``stopped_hclk_reset`` and ``stopped_hclk_write`` (run ``test=mix1 +stall``) stop ``hclk`` instead, pulse ``core_rst_n`` with ``core_clk`` running and run ``hclk`` again 0 to 341 ns after the release, and run ``test=control`` starts ``hclk`` 500 ns after the release at power-up. On the release 1.8 RTL 93 of 156 and 33 of 52 of their trials fail at ``l2dl`` and ``l2dl_dual`` and 90 and 32 at ``l2dl_fast``, and the power-up fails at every level, since the bridge waited for ``core_active`` to fall after a reset that it had not seen (Verification, section Release 1.9). They pass in the release run of every level (run r58).
   * - E-2
     - high
     - A ``core_rst_n`` pulse shorter than one core cycle keeps ``core_active`` low for only a few core cycles. With slow ``hclk`` or long crossing delays the core still sees the old request when it becomes active, answers it with an error, and the bridge, back in IDLE, takes that stale answer for its next transfer.
     - The bridge's settle count restarts while the core is not ready, so no request is raised until four ``hclk`` cycles after the core is seen ready again, by which time any late answer has arrived.
     - Test ``pulse_phases`` (run ``test=short_reset``, at ``hclk`` 250 MHz, then 166 and 100 MHz in each quarter of the core cycle, and at 400 MHz in ``bridge_states``): 48 pulses of 0.2 to 1.1 ns at eight ``hclk`` phases under reads and writes, each followed at once by twelve pipelined transfers of distinct values. On the 1.0 RTL 36 of the 48 pulses at 250 MHz fail (transfers end after E5, writes are performed after the pulse).
   * - E-3
     - medium
     - The bound on the ERROR response cannot come from the synchronizer depth alone, because the path through the register file costs two core edges and a crossing delay before the bridge can react.
     - The bound is derived in the interface from the path the RTL uses: the last response cycle is sampled at the fifth rising ``hclk`` edge after the fall at the latest.
     - Every in-flight case of ``clock_stop``, ``pulse_phases`` and ``bridge_states`` checks the bound (1.1 ends each by E4 in simulation, where the reset view is always captured at E1).

Two points of the change's form were decided by cases worked after the review.

- The bridge registers the output of its new synchronizer once before its state machine reads it, as it does its own reset. The output falls asynchronously, so reading it directly in the next-state logic of the state, the error flag, the request and the settle count could let one register see the reset at an edge and another miss it, and leave the bridge in RESPOND with no error. The copy costs one ``hclk`` cycle, which the bound of E-3 includes.
- The register file now stays quiet for 32 core cycles after reset, not 8. With ``hclk`` at 166 MHz the bridge raised a request at the edge where it first saw a short core reset and withdrew it one cycle later, after the register file had left reset, armed itself and become active, so the write was performed though answered ERROR (run r22). The bridge can hold such a request for up to three ``hclk`` cycles after the fall, and the core needs it gone before it answers, so 8 cycles held only above about 360 MHz of ``hclk`` with the crossings at their bound. 32 cycles hold down to 100 MHz. The slow sweeps of ``pulse_phases`` fail with the 8-cycle count (3 writes at 166 MHz and 23 at 100 MHz performed though answered ERROR) and pass with 32. The core now answers its first transfer about 24 core cycles later after any reset, so the 1.1 bench reads ``ID`` until it ends with OKAY after the first reset, as the interface tells software to do.

The review of release 1.0 found one further point. The SLVT share was read from the synthesized netlist, but the limit is on the block's cells and repair in the layout chooses cells too. ``make check-slvt`` now reads the final netlist, at both levels (1.1% in release 1.0 and in the ECO's layout).

Review of the plan for release 1.2
----------------------------------

Release 1.2 folds the 1.1 change into the RTL and the bench and takes a new layout, in which the buffering and power left by the first closure are recovered. The plan was reviewed by working cases through it against the released project, the sign-off command's power check and the kit's views, and was fixed before the work began. Each finding is covered as the last column says; figures are those of the runs named there.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P-1
     - high
     - The plan put the standard cells' power at about 60 mW. The power check adds the stated macro power (42 mW) to what the macros' typical views give, and every macro clock pin takes 1.345 pJ on each edge, every cycle, so the macros take about 85 mW and all standard cells about 17 mW; a goal of 95 mW would have needed 40% of the standard cells' power. RVT cells save only leakage, about 0.1 mW at the typical corner.
     - The power goal is 90% of the baseline's total, written from the baseline's split by part before the first recovery run. Gating each macro's clock by its access enable is a candidate; threshold voltage is no lever.
     - Run r27 (baseline: 101.81 mW, macros 84.86 mW, of which 41.2 mW the clock pins of the views) and the goal ``power_mw`` at most 91.63 written from it (commit 17af0d6). The macros' clocks are gated in the SRAM wrappers from run r28 on (62.19 mW in r28). The power check of run r33 and of the release run r34 against the goal: 62.38 mW.
   * - P-2
     - high
     - One delay table of the Liberty model serves setup and hold at the top. With the late derate built in, the FF minimum to ``m_axi_wdata`` read 22.5 ps optimistic for hold at the top, and a top that derates the instance as well counts the derate twice.
     - The models keep underated delay arcs with derated setup and hold arcs, and the notes keep telling the top to derate the instance.
     - ``make view-arcs`` on the views of run r33, the release layout, and again in run r36 on a rebuild of it; its table is in the integration notes. No setup or hold arc of either model differs from the block's by more than 0.21 ps, and the latest clock-to-output arcs are up to 2.9 ps long. The 15.2 ps by which the SS hold arc of ``s_axis_tdata`` seemed optimistic in run r33 was an error of the comparison (run r36). ``make check-view-arcs`` holds every model arc to the block's own.
   * - P-3
     - medium
     - Locking the 1.1 bench makes the lock check fail on every commit whose ``tb/`` is the 1.0 bench, and a rebuild of 1.0 or 1.1 fails that check against the new lock. The ECO's CI step names a target that leaves with the fold.
     - The fold is in the first landing, with the ECO's CI step removed in the same commit; the release history says how 1.0 and 1.1 are rebuilt from their commits.
     - Commit 483f1ce (the fold, CI step removed); CI passed on 7d34bcb in 1,218 s (run r27's record). The release history (Rebuilding an earlier release) says how to rebuild 1.0 and 1.1 and why their lock check fails. That rebuild was not run.
   * - P-4
     - medium
     - A goal missed and left pending gives SIGNOFF OPEN, which the release bars refuse, and the record check fails from a fresh clone once power and cell area move by more than 2% from the recorded figures.
     - A goal missed after three well-founded attempts stays pending with its best figure, and 1.2 is then released as not signed off on it. The figures are recorded after the last recovery run and before the release clone.
     - Both goals met from run r31 on, so none is pending. ``signoff run --record`` on run r33 (commit b74fe88), before the release clone; the record check of the release run r34.
   * - P-5
     - low
     - An earlier clock at the macros clears only part of the memory-input hold: the room under the 80 ps skew target is 46.7 ps at SS and about 26 ps at FF, against a hold need of about 32.5 ps at FF before variation. The remainder would come back as chains of buffers, since the delay cells are on the don't-use list.
     - The macros' clock is moved earlier with margin under the skew target, and delay cells are allowed for hold on macro-input nets, so that one cell replaces a chain. Judged from the baseline's hold report by pin.
     - Run r27's hold report by pin (``runs/r27-hold.csv``: 727 buffers at macro inputs, two to four on most address and control pins). Run r28 hung each macro's gate one tree level above the nearest register leaf: 23 ps more lead at FF and 540 cells at the macro inputs, with 621 delay cells in all; but two gate clock pins missed the slew limit. From run r30 a gate whose net misses the tree's slew aim sits behind a clock buffer of its own, which takes most of the lead back (1,052 cells at the macro inputs in r30, 1,159 in r33, against 727 in the baseline). So the lead was not kept, and the memory-input hold costs more cells than in release 1.1; finding a tap for each gate that keeps both the slew aim and the lead is open. Skew at SS over every register and macro clock pin: 38.3 ps (own check, r33). Delay cells also serve the port registers, whose chains of up to eight buffers the same report showed.

Review of the plan for release 1.3
----------------------------------

Release 1.3 adds the derivative ``l2dl_dual``, with two AES engines, as a level of its own beside the unchanged layout of ``l2dl``. Its plan was reviewed against the released project before the work began (D-1 to D-5), together with findings on release 1.2 itself (R-4 to R-7). Each finding is covered as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D-1
     - high
     - The engine count set in the derivative's design description would not reach the project's own flow. Synthesis and the equivalence reference read every file of ``rtl/`` and elaborate ``l2dl`` with one engine, which the equivalence proof and the gate-level runs would accept. A second configuration file in ``rtl/`` would also reach ``l2dl``'s synthesis.
     - The engine count is a configuration package per level in ``rtl/config``. Each level's design description lists its own, and synthesis, the equivalence reference and the own checks take their file list from the level's description.
     - ``checks/aes_engines.py`` in CI counts one engine in ``l2dl``'s synthesized netlist and two in the derivative's (seen to fail on ``l2dl``'s netlist against the derivative's description). The derivative's synthesized netlist is proved against its two-engine reference, and the same netlist against ``l2dl``'s one-engine reference fails (276 registers without a partner). ``l2dl``'s synthesized netlist is byte-equal to release 1.2's (run r35).
   * - D-2
     - medium
     - The build folder was the only per-level handle. The settings fixed the die at 82.08 um for any netlist, and the sign-off targets named ``signoff/l2dl.toml`` for every build. Splitting the settings would rerun ``l2dl`` from the floorplan.
     - The make variable ``LEVEL`` chooses the design description, build folder, sign-off configuration and a settings file that ``flow/settings.tcl`` reads last. ``l2dl``'s values are unchanged.
     - The derivative's floorplan at 336.96 x 84.24 um and 52.35% (run r37; the reviewer's 345.6 x 86.4 um would have started at 49.7%). The change did reach ``l2dl``'s stages: ``flow/settings.tcl`` reads the level's file, and ``flow/pins.tcl`` sources the pin script that the settings name, so ``l2dl`` was laid out again from the floorplan. Its final DEF is byte-equal to that of release 1.2 rebuilt on this machine (runs r35 and r38), and it is signed off again in release 1.3.
   * - D-3
     - medium
     - Two levels in CI would take about 2,650 s in sequence, and side by side would double the load that cost a sign-off to memory in release 1.2.
     - CI runs mutants and coverage at ``l2dl`` only, lock, design and bench at both levels, the flow of ``l2dl`` through placement with its early sign-off, and the derivative's synthesis with its engine count, its early sign-off on the synthesized netlist and its equivalence proof. ``make signoff`` runs everything at both levels, the layouts side by side and the sign-offs one after the other.
     - ``.ci/run`` on a fresh clone with an empty HOME: 668 s on the release commit 0d217c5 with the machine otherwise idle (function at ``l2dl`` 291 s, function at the derivative 175 s, flow 125 s, the derivative's synthesis, engine counts and early sign-off 53 s, equivalence 9 and 12 s), and 1,010 s on d68bde0 beside a whole sign-off.
   * - D-4
     - medium
     - The derivative's limits were locked before the work, so the lock check fails on every commit until the project holds an equal copy.
     - The first landing copies the locked file with the derivative's configuration and design description.
     - Commit 6a5841a copies the locked file with ``signoff/l2dl_dual.toml`` and ``designs/l2dl_dual.json``. CI was not run on that commit itself; ``signoff lock`` passed on it, and CI passed on later commits (d68bde0 and the release commit 0d217c5). The die-area goal of the frozen outline stands in ``signoff/l2dl_dual.toml`` (28,386 um\ :sup:`2`) until the locked limits take it.
   * - D-5
     - medium
     - ``signoff/l2dl.toml`` holds release 1.2's recovery goals, which the derivative (69,907 placed cells in run r37) would miss.
     - Only the locked limits and the own targets carry over. The configurations share ``signoff/common.toml``, and the goals stay in ``signoff/l2dl.toml``.
     - Run r37 reports the derivative's added cells by class and its power by part beside ``l2dl``'s.
   * - R-4
     - medium
     - The README was about 22,000 characters and opened with three release sections before the table of targets.
     - The README opens with the design, one layout picture and the table of targets with a column per level; the release histories moved to the release history document.
     - README of release 1.3 (about 8,400 characters); the picture from ``make floorplan-picture``.
   * - R-5
     - medium
     - The SS model's hold arc at ``s_axis_tdata`` read 15.2 ps below the block's own in run r33, with the cause not traced.
     - Traced to the comparison, which read the register's negative library hold time as positive. The comparison takes the timer's path data, and ``make check-views`` holds each model's arcs to the block's own within 0.5 ps of optimism.
     - Run r36: the model agrees with the block within 0.1 ps (71.9 against 72.0 ps), and no view changed. ``make check-view-arcs`` (seen to fail on a model with one hold table lowered by 1 ps) passes at both levels (at most 0.21 ps in run r36, 0.15 ps in run r37).
   * - R-6
     - medium
     - Nothing in ``make signoff`` held ``l2dl``'s pins to release 1.1's table.
     - ``make check-pins`` compares the final layout's pins with the table, shape for shape, at ``l2dl``.
     - ``checks/pins.py``: 477 pins as in the table on the release 1.2 rebuild (run r35) and in release 1.3; seen to fail on a pin moved by one track, a pin on another layer and a pin removed.
   * - R-7
     - low
     - The release run and ``make signoff`` ran side by side on one build in release 1.2, and the machine ran out of memory.
     - In release 1.3 they run in sequence from one fresh clone.
     - Run r39: one fresh clone of 0d217c5 ran ``make signoff`` (``SIGNOFF PASS`` at both levels, every own and view check passing, 2,218 s), then the release run of ``l2dl`` (732 s) and that of ``l2dl_dual`` (856 s), one after the other, each ``SIGNOFF PASS``.

Review of the plan for release 1.4
----------------------------------

Release 1.4 adds the speed grade ``l2dl_fast``, which is ``l2dl`` closed with ``core_clk`` at 1,000 ps in func and is a drop-in for it at the top. The plan of the grade and its locked limits were reviewed against the budgets at 1,000 ps before the work began (S-1 to S-3), and the derivative's pins were taken up from the findings on release 1.3 (R-8). Each finding is covered as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - high
     - ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` follow ``hresetn`` through logic alone (DR-7), and they are timed by the reset bound less the 1.0 ns AHB-Lite output delay, which leaves them 176 ps at 850 MHz (about 68 ps used in run r19). The draft of the grade's limits capped every maximum delay at 1.000 ns, which would have left these paths nothing in either mode, so no layout could pass them.
     - The longest bound in the limits stays 1.176 ns. The register crossings are bounded at one core period, 1.000 ns at the grade, and the reset paths keep 1.176 ns at every level.
     - The grade's sign-off timing passes in both modes at every corner: +38.1 ps of setup at SS and +5.0 ps of hold at FF in run r40, +37.0 ps and +6.6 ps in run r41, +21.1 ps and +6.8 ps in run r42, with shift at +63.3 ps and +6.8 ps there. The reset paths to the AHB-Lite outputs keep +78.3 ps of their 176 ps in run r40, +66.0 ps in run r41 and +63.3 ps in run r42 (``hresetn`` to ``irq``, ``make paths`` on the final layout, which equals sign-off's output setup slack at SS).
   * - S-2
     - medium
     - The integration notes gave the top 2.50% of drop at the block's supply pins, from ``l2dl``'s 0.50% at 62.4 mW. At 1 GHz the workload draws about 73 mW and the block's drop is about 0.59%, so a top built to those notes would reach about 3.09%.
     - Power is not part of the drop-in. The grade's limits count the macros' stated power scaled to 1 GHz (4.71 and 2.36 mW), and the integration notes give the grade's own power, supply current and drop and the share left to the top.
     - Static drop of the grade: 0.59% at 72.92 mW in run r40, 0.59% at 72.93 mW in run r41 and at 72.92 mW in run r42 and its release run r43 (4.10 mV on VSS). The integration notes (section Power) give 2.41% to the top with the grade and 2.50% with ``l2dl``, and ask a top that may take either grade to hold the smaller share.
   * - S-3
     - medium
     - The lock gains ``signoff/l2dl_fast.limits.toml`` and a die-area goal in ``signoff/l2dl_dual.limits.toml``, so the lock check fails on main until both are copied, and the derivative's configuration would then state its goal twice.
     - The first landing copies both files, adds the grade's configuration and removes the derivative's own copy of the goal. ``l2dl_dual`` is signed off again on its released layout.
     - On 8f38ba3, before the first landing, ``signoff lock`` fails with ``2 of 86 locked files are missing or changed: signoff/l2dl_dual.limits.toml, signoff/l2dl_fast.limits.toml``. On the first landing, 18a1e50, ``signoff lock`` passes, and so does ``signoff run ... --only lock`` at all three levels. CI was not run on that commit itself and passed on df5bf4c. Its configuration now states no goal, and ``signoff run --record`` on the derivative's unchanged layout ends ``SIGNOFF PASS`` with ``PASS goals 2 of 2``, the die area read from the locked limits (run r42). The release run of release 1.4 signs it off again, ``SIGNOFF PASS l2dl_dual: 29 passed`` with goals 2 of 2 and its final DEF byte-equal to release 1.3's (run r43).
   * - R-8
     - medium
     - The derivative placed its pins by the edge rules of releases 1.0 and 1.1, and nothing held them to a table, though they are its contract with a top.
     - The derivative's pins are placed from a table generated from its release 1.3 final DEF, and ``make check-pins`` runs at every level, each against its own table. The pin rules script is removed, since no level uses it.
     - Commits 6b91cdc (the table), c0c2ed1 (placed from it, floorplan DEF byte-equal to release 1.3's) and 1e85eef (the check at every level). On the derivative's release 1.3 final DEF the check gives ``PINS PASS: 477 pins as in flow/pin_placement_l2dl_dual.tcl``, and on a copy with ``ahb_haddr[0]`` moved by one M5 track ``PINS FAIL: 1 difference from flow/pin_placement_l2dl_dual.tcl``. Rebuilt with the inputs of release 1.4, the derivative's final DEF is byte-equal to release 1.3's (sha256 129e2337…), and ``l2dl``'s too (d9f7d27d…).

The minor points of the review were fixed in the plan (Specification of l2dl, section Speed grade at 1 GHz) and are covered as follows.

- The inside port budgets are about 410 ps for the stream inputs, 315 ps from the AXI output registers and 350 ps for the AXI inputs, with ``m_axi_wready`` named as the risk, since it enables about 440 registers. ``l2dl``'s released layout timed at 1,000 ps misses by 140.1 ps there (run r40). On the grade's layouts it is still sign-off's worst setup path, at +38.1 ps in run r40, +37.0 ps in run r41 and +21.1 ps in run r42, where its port buffer stands at the pin.
- The MAC subheader step, at about 22 levels, needs SLVT cells at 1 GHz. In run r42 the walker's worst path has +43.7 ps at 19 levels with 3 SLVT cells (+45.8 ps at 23 levels in run r41), and SLVT cells are 5.6% of the grade's cells against the cap of 25%.
- The grade's die-area goal is held from both sides (at least 26,948 and at most 26,949 um\ :sup:`2`), since a smaller die would not be a drop-in. Runs r41 and r42 meet both bounds, and ``make check-lef-dropin`` finds its LEF equal to ``l2dl``'s, 479 pins with 515 shapes.
- The rule that 32 quiet core cycles cover a request withdrawn within three cycles of an ``hclk`` of 100 MHz keeps only about 1 ns at 1 GHz. It was derived again (Interface of l2dl, section Resets), and the grade's register file is quiet for 40 cycles. The bench's sweep at 17.4 ns of ``hclk`` fails on a copy quiet for 32 cycles at 1.0 ns and passes with 40, and it passes in runs r41 and r42.

Review of the plan for release 1.5
----------------------------------

Release 1.5 lays out every level again with spare cells for metal-only ECOs, and its plan was reviewed against the released project before the work began (T-1 to T-5), together with four findings on release 1.4 (R-9 to R-12), each covered as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T-1
     - high
     - A draft tied every spare input and set ``dont_touch`` on every spare. A ``dont_touch`` flop stops the tree builder, and the stitching connects scan pins through the database, so neither could have connected the spare flops. With SE tied low each spare flop reloads its tied D during shift, and with two or three spares on a chain the shift check would have failed on all 16 chains.
     - Only D and the inputs of the combinational spares are tied. CLK is on an ungated leaf, SE on ``scan_en`` before the enable tree is built, and SI and QN are stitched. The flops are not ``dont_touch`` and are kept out of sizing by name while each stage repairs.
     - Commit aa1ae97. The placement stages of runs r44 and r45 report chains of 744 and 743, 761 and 760, and 744 flops, with the 44 spare flops of each level among them. ``make check-spares`` holds each spare flop's D, SE, CLK, SI and QN and its lack of ``dont_touch``. It failed on a spare flop clocked from a clock gate and on one with ``dont_touch`` (commit 9dca511) and passes on the final databases of runs r44 and r45 (commit edea0b4). In run r45 the scan-shift check shifts every chain of each level through (``SCAN_SHIFT PASS: 16 chains of 743 to 744 flops`` at ``l2dl``), and the clock-tree check passes with the spare flops among the sinks (113 on ``hclk`` at every level).
   * - T-2
     - high
     - Layouts repeat exactly only at one thread count, which defaulted to six and was in no stage's inputs. Pinning five only for the side-by-side layouts of ``make signoff`` would have left the other targets at six, so a rebuild would give another placement, and the next release's metal-only change would start from a layout that is not the released base.
     - One constant, five, for every level and target, part of every stage's inputs. ``make signoff`` runs at most three layouts at once.
     - Commit 1223b61. In runs r44 and r45 the synthesized netlist and the floorplan DEF of each level are byte-equal to release 1.4's. In the release run r46, a fresh clone of 5ce6648 rebuilt each level through ``make signoff`` to a final DEF byte-equal to run r45's, the recorded layout (sha256 f0a742dd…, 76a5c360… and d24bb176…).
   * - T-3
     - medium
     - Islands barred from the macro-pair channels and the halos would have left the registers at the top of a channel, beside 42 um macros, about 40 um from the nearest island, twice the planned reach.
     - A small island stands in the free rows of each pair channel and of each gap between the east macros, outside the halos. The floorplan check measures the reach over every placed register.
     - Commits aa1ae97 and 04d0724. ``make check-floorplan`` gives 18.72, 18.09 and 19.05 um against 20 um on the placed DEFs of runs r44 and r45. It failed on an earlier placement with 55 islands (21.10 um at ``l2dl``), on a copy of it without island ``spare_c03`` (45.21 um, commit 04d0724) and on a copy of run r44's placed DEF of ``l2dl`` without ``spare_c14`` (26.68 um, commit edea0b4).
   * - T-4
     - medium
     - The view scripts wrote the cell ``l2dl`` and the libraries ``l2dl_ss`` and ``l2dl_ff``, and the view checks read files and top cells named ``l2dl``. Renaming only the written files would have failed those checks or handed off unchecked files, and would have left two libraries of one name.
     - The hand-off name is a level variable (``HANDOFF_CELL``), which the view scripts use and every view check reads.
     - Commits ec6f595 and 0b1e511. On views built from the release 1.4 layouts every view check passes at ``l2dl``, and at ``l2dl_dual`` under its new name. ``make check-view-names`` failed at ``l2dl_dual`` on a copy of the LEF with its macro named ``l2dl``, on the layout's netlist, SPEF and GDS in ``final/`` and on the Liberty and SDC files of release 1.4. On the renamed views of run r45 every view check of ``l2dl_dual`` passes, among them ``VIEW_NAMES PASS: 8 hand-off files carry the cell name l2dl_dual``, ``GDS_VIEW PASS: one top cell l2dl_dual`` and ``VIEW_ARCS PASS`` at most 0.11 ps. The readback of the exported constraints passes there against the record's sign-off report (run r45).
   * - T-5
     - medium
     - A metal-only change can add or resize no cell, and the islands of the draft had no delay cell. A fix that made a short path between a gated leaf and a spare, or a rerouted trunk that moved a leaf by more than the base's 6 to 8 ps of hold slack, could then have been repaired only with chains of inverters.
     - Every strip island holds two hold-delay cells of the kinds that hold repair uses (``HB2xp67`` and ``HB4xp67``), and every column island one (``HB4xp67``).
     - Commit aa1ae97. ``make check-spares`` prints the spares by island and fails on an island that lacks a cell of its recipe, as seen on a column island without its buffer (commit edea0b4). It passes on the final databases of runs r44 and r45, with 44 ``HB2xp67`` and 61 ``HB4xp67`` at each level. ``make spare-drives`` gives the two delay cells 92.8 and 98.5 ps of output transition on 20 um at SS (commit 1bfe9bf).
   * - R-9
     - medium
     - ``make signoff`` ran its three layouts at six threads each, 18 threads on 15 cores, and the thread count was in no stage's inputs, so a change of count redid nothing.
     - ``FLOW_THREADS`` is set once, to five, in the flow's make fragment and cannot be overridden. It is written to ``build/flow_threads`` (``build/LEVEL/flow_threads``), an input of every stage from synthesis to the views. The own checks' timing runs take the same count, and ``make signoff`` runs its three layouts on 15 threads.
     - As T-2.
   * - R-10
     - medium
     - The three levels' cells were all named ``l2dl``, so one library could not hold the derivative beside ``l2dl``.
     - The derivative's views carry the cell name ``l2dl_dual``, and the grade, a drop-in for ``l2dl``, keeps ``l2dl`` (Integration notes, section Derivative). The rest is as T-4.
     - As T-4.
   * - R-11
     - medium
     - ``l2dl`` and ``l2dl_dual`` kept port buffers up to 34 and 23 um from their pins. The grade's model-arc check had failed in run r41 with its buffers up to 48 um inside.
     - ``port_buffer_reach`` of 5 um in ``flow/settings.tcl`` for every level.
     - Commit 4aa5d0e. In run r44 placement pulled 161, 191 and 149 port buffers to their pins at ``l2dl``, ``l2dl_dual`` and ``l2dl_fast``. On the models of run r45 ``make check-view-arcs`` passes at every level, at most 0.11 ps optimistic at all three (0.21 and 0.15 ps at ``l2dl`` and ``l2dl_dual`` in release 1.4).
   * - R-12
     - low
     - Hold cells were untraced in three places: 1,159 to 1,277 at the macro inputs (P-5), 700 at other registers in ``l2dl`` and 963 in ``l2dl_dual``, and the 380 that the grade's run r42 added over run r41.
     - ``make buffers`` classes each hold cell by the endpoint of the worst hold path through it, which traced all three (commit 98bf3db, table below). Hold repair adds cells only at ends that miss its margin, after the tree, after global routing and in the ECO rounds (commits 1d317c0 and 4c9a86d), and the margin is 10 ps at every stage (commit 1210250). Two other fixes were not made, as below.
     - ``make buffers`` on the release 1.4 layouts, which stops without a table on a report that it cannot read. At the first margin of 5 ps, run r44 signed off ``l2dl`` with +0.5 ps of hold at FF at a macro input, where the ECO stage's own extracted timing read +5.5 ps. The padding of earlier releases had hidden that difference, so the margin was raised to 10 ps. Run r45 signs off every level with hold met in every mode and corner, worst +5.7, +7.6 and +7.6 ps at FF, with 1,773, 2,481 and 1,934 hold cells (table below).

The hold cells by class are given below, from ``make buffers`` on each level's final layout, for release 1.4 (commit 98bf3db) and run r45. Each cell is classed by the endpoint of the worst hold path through it, and every class binds at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - ``l2dl`` 1.4
     - ``l2dl`` r45
     - ``l2dl_dual`` 1.4
     - ``l2dl_dual`` r45
     - ``l2dl_fast`` 1.4
     - ``l2dl_fast`` r45
   * - Macro inputs
     - 1,159
     - 694
     - 1,222
     - 779
     - 1,277
     - 670
   * - Scan inputs, shift
     - 406
     - 302
     - 336
     - 223
     - 512
     - 311
   * - Register D from ``hclk``, shift
     - 437
     - 410
     - 501
     - 884
     - 470
     - 585
   * - Register D from input ports
     - 373
     - 255
     - 409
     - 318
     - 416
     - 213
   * - Register D, same leaf
     - 151
     - 86
     - 328
     - 188
     - 93
     - 128
   * - Register D, other leaf
     - 132
     - 26
     - 148
     - 89
     - 147
     - 27
   * - All
     - 2,658
     - 1,773
     - 2,944
     - 2,481
     - 2,915
     - 1,934
   * - Not needed for the margin (5 ps in 1.4, 10 ps in r45), estimated by endpoint
     - 1,375
     - 312
     - 1,716
     - 501
     - 1,617
     - 353

In release 1.4 about half of the cells were padding, added by the layout tool's hold repair at ends that already met the 5 ps margin. The causes by class are these.

- Macro inputs. The memory models ask a flat 50 ps of hold at every input, and the macro clocks arrive 12.5 to 14.4 ps after the launching registers, so the lead that P-5 sought is absent.
- Scan inputs. They sit on links between two leaves, where the capture leaf is clocked 11 to 13 ps later.
- Register D from ``hclk``. In shift both clocks run in phase, and the leaves of ``hclk`` are 86 to 95 ps earlier than those of ``core_clk`` at FF.
- Register D from input ports. The minimum input delay is 0 at the mean clock arrival.
- Same leaf and other leaf. Almost all are padding, and the derivative's cells beyond those of ``l2dl`` are same-leaf padding.
- The grade's 380 cells over run r41 could not be compared cell by cell, since that layout was not at hand. Against ``l2dl`` the pull of the grade's port buffers explains a few tens of cells, and the rest of the difference falls in classes where the padding moves by hundreds of cells from one layout to the next.

Two other fixes were not made. Ending the leaves of ``hclk`` with those of ``core_clk`` would remove most of the shift crossing's cells, but it changes the ``hclk`` insertion of the top's view. A lead of the macro clocks would clear most of the macro inputs' need, but it costs setup on the macro writes and brings the skew near its limit.

In run r45, with cells only at ends under the 10 ps margin, the hold cells are a third fewer than in release 1.4 at ``l2dl`` and the grade and 16% fewer at the derivative. The macro inputs and the shift crossing from ``hclk`` keep the causes above. The shift crossing's class grew at the derivative (501 to 884) and at the grade (470 to 585), because the 10 ps margin asks more of the bridge's held words in shift than the padding left them, and it was not traced further. The estimate still finds 312, 501 and 353 cells beyond the margin, which were not traced either. The worst hold end of ``l2dl`` is again a macro input, so the 10 ps margin leaves sign-off about 5 ps only as long as the difference that run r44 found stays put.

Review of the plan for release 1.6
----------------------------------

Release 1.6 removes hold cells at their causes in the layouts of every level. Its plan was reviewed against the release 1.5 layouts before the work began (U-1 to U-4), and one finding on release 1.5 came up during the work (R-13). Each is covered as the last column says. The figures are those of run r50, the layouts of release 1.6, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 27 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U-1
     - high
     - A draft aimed at half of run r45's hold cells with the macro-input and ``hclk`` shift classes at a third, but the classes' own aims did not add up to that total (1,037, 1,373 and 1,097 against 886, 1,240 and 967). Balancing ``hclk`` to ``core_clk`` would also have turned about 36 core-to-``hclk`` ends in shift from about 58 ps of spare hold at FF into ends that need about 45 ps.
     - Each class gets an aim derived from its cause before the first layout, and the total is their sum. ``hclk``'s tree is not lengthened (U-3). The placed-cell goal of each level is written from the aims and not loosened (Specification of l2dl, section Hold recovery at its causes (release 1.6)).
     - Commit 3b01b4c, before run r47. ``make buffers`` on run r50 gives 1,060, 1,341 and 1,218 hold cells against aims of 1,016, 1,208 and 1,014, and run r45's 1,773, 2,481 and 1,934. The ``hclk`` shift class is gone at every level. The macro-input class misses its aim at every level and the input-port class at ``l2dl_dual`` and ``l2dl_fast``, with causes in run r50's record. Sign-off counts 59,760, 69,240 and 59,429 placed cells against goals of 60,383, 69,823 and 59,873.
   * - U-2
     - high
     - About 45 ps of skew room at SS is about 25 ps at FF. The macros lagged their launching registers at FF and hold takes the early derate on an added tree level, so about 10 ps of lead would remain against about 42 ps needed a pin, and a gate on a buffer of its own takes the lead back (run r30).
     - The gates' own clock buffer hangs from the tree one level higher where the clock transition allows it, else on the gates' own net (commits 46972cf, b41f2b0 and fa63e02). ``make clock-lead`` measures the lead per level in hold terms, and delay cells cover the rest.
     - Run r47, with every buffer one level up and beside its gates, moved the mean lead at FF from -11.9, -17.8 and -11.8 ps to -2.2, -10.5 and +1.1 ps, but broke the grade's 60 ps on its buffers' inputs (R-13). In run r50, held to the transition, the mean lead is -9.0, -10.4 and -1.1 ps, and the macro-input class falls from 694, 779 and 670 to 576, 687 and 533 cells, not by half. The clock-tree check's skew at SS is 39.4, 53.0 and 42.6 ps against 80 ps, and the macro writes keep +135.2, +149.2 and +127.1 ps of setup at SS.
   * - U-3
     - medium
     - Raising ``hclk``'s insertion from 64.8 to about 189 ps at SS to end its leaves with ``core_clk``'s would have moved every hand-off model's AHB arcs by about 120 ps, so a top balanced to the 1.5 views would fail hold at its AHB inputs.
     - ``hclk`` keeps its tree. The shift constraints state the library's condition by one exception, no hold check in shift from ``hclk`` to the D pins of ``core_clk`` scan flops (commit 8a3de3c), and the scan-shift check shows ``scan_en`` at 1 on every SE pin while the chains shift (commit ad2dad7).
     - The ``hclk`` shift class falls from 410, 884 and 585 cells to none. Sign-off holds shift at FF with +6.9, +7.8 and +7.4 ps and records 22 exceptions where run r45 had 21, with 928 more excepted ends at ``l2dl`` (2,034 to 2,962). The scan-shift check passes with ``SE at 1 on 11903 scan flops at 3796 edges`` at ``l2dl``, and failed on a copy of the release 1.5 netlist with one SE pin tied low while its chain still shifted. ``hclk``'s latest sink at SS moves with the placement from 71.6, 67.4 and 76.3 ps to 75.8, 65.4 and 65.9 ps, and the model-arc check passes at every level.
   * - U-4
     - low
     - The draft said power falls. The shift-class cells sit on the bridge's held words, which change only on register writes, and draw about 0.4 uW of leakage in all, while root buffers at 400 MHz would add about 10 uW.
     - The claim is dropped, and the records give the power at each level.
     - Workload power is 62.37, 65.52 and 72.90 mW against run r45's 62.35, 65.53 and 72.98 mW (run r50).
   * - R-13
     - high
     - The grade asks 60 ps of transition on clock nets. Sign-off holds the tree's inner pins, the macro gates' buffers and the gates' clock pins to the data limit of 120 ps, and the clock-tree check read arrivals only, so release 1.5 left 9, 11 and 13 clock pins over 60 ps at SS (worst 64.2 ps at ``l2dl``, 81.4 ps at a ``desc_ram`` gate of ``l2dl_dual`` and 62.5 ps at ``l2dl_fast``), and run r47 left 27 at ``l2dl`` (103.9 ps), all passed by sign-off.
     - The clock-tree check reads the transition on every pin of the clock nets at SS against 60 ps (commit df44db5). The tree stage holds the inner pins, the gates' buffers and the gates' clock pins to 50 ps on its estimate, by the buffers' places and by sizing the nets' drivers (commits b41f2b0 and fa63e02).
     - The check failed on the three release 1.5 layouts and on run r47's ``l2dl``, and on run r49's ``l2dl_dual`` (8 pins, 72.3 ps). On run r50 it passes at every level: worst 59.8, 53.4 and 56.0 ps.
