Verification
============

The block is verified against a Python reference model (``model/``) by a self-checking top-level testbench (``tb/``) that was written from the specification alone. The model writes each test case to ``tests/cases/`` as the stream to send, the register set-up, the expected image of system memory and the register values to read at the end. The testbench plays the stream, acts as software over AHB-Lite, stands in for system memory behind the AXI master, and compares the whole memory image and the registers with the model's.

Reference model
---------------

The model's ciphers are checked against test data typed in by hand from FIPS-197 (Appendix C.1), the SNOW 3G Design Conformance Test Data (test sets 1 and 4) and TS 33.401 Annex C (128-EEA1 test set 1, 128-EEA2 test sets 1 and 3). Its COUNT rule is checked at both window edges and across the SN wrap. Unit tests also check the key rule (words 0 to 2 are staged and change nothing, a write of word 3 loads the four staged words, a core reset clears both), a PDCP data PDU shorter than its header (COUNT 0, not deciphered), an L past the block end on a ciphered bearer (error record, no RLC record) and RLC PDUs shorter than their header. Those are read with the bytes past the PDU end taken as 0, and the tests give set bits in a partly present SN or SO for AM 18-bit, AM 12-bit, UM 12-bit and UM 6-bit headers. Five of these tests fail on a model that leaves a partly present field at 0. ``python3 -m unittest discover -s model`` runs these checks, and CI also regenerates every case and compares it with the committed files.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it adds
   * - ``test=workload``
     - workload
     - four reference blocks back to back with the memory always ready, then four mixed blocks. Prints ``FIGURE block_cycles``
   * - ``test=snow +then=mix1``
     - snow, mix1
     - NEA1 and NEA0, segments, MAC CEs, 16-bit L, every SN length, COUNT window edges and wrap; then random traffic with the memory always ready
   * - ``test=sdap +then=errors``
     - sdap, errors
     - SDAP header on NEA2 and NEA1 bearers (DR-5); then oversize block, reserved LCID, L past the block end, partial and empty last beats
   * - ``test=control +then=dense``
     - control, dense
     - RLC STATUS and PDCP status reports among data PDUs on a ciphered AM bearer (DR-6), then a ciphered PDU of 100 or 300 bytes followed by eight or sixteen one-byte PDUs, on NEA2, on NEA1 and on both in turn
   * - ``test=bounds +then=keys``
     - bounds, keys
     - lengths checked before any record or job, all between ciphered PDUs of both algorithms. An L past the block end on an NEA2 and on an NEA1 bearer gives an error record and leaves no keystream for the next block. An RLC PDU shorter than its header gets an RLC record alone, with set bits in the part of its SN or SO that is present (AM 18-bit, UM 12-bit with SI 10 and 11, UM 6-bit). A PDCP data PDU shorter than its header gets COUNT 0 and is not deciphered, also on the SDAP bearer, where its SDAP bit is 1, as it is for a PDU without the SDAP byte. The case also holds empty cipher ranges, and subheaders cut by the block end, a 3-byte one after one and after two bytes and a 2-byte one after one byte. Then key words written alone, two loads of a slot at rest and a load that waits for queued jobs (see below)
   * - ``test=ringfull +then=ringclip``
     - ringfull, ringwait, ringclip
     - software that frees slots only on RING_FULL, ring overflow, payload SIZE clipping, a core reset with ``scan_mode`` high between the cases, then record rings of SIZE 15, 14 and 13 filled to 4,096 slots and a MAC ring overflow at 4,096 records (see below). In the release 1.1 testbench, the number of RING_FULL reports of each case must lie in the case's range
   * - ``test=rekey +then=keyload``
     - rekey, keyload
     - a key and context change while PDUs wait. With the MAC ring full from the start, about 3,000 cycles after the first RING_FULL the bench loads new keys into both slots and reads KEY_STATUS as 0, sets bearer A to NEA0 and gives bearer B another BEARER. It then loads a third key into slot 0, which must wait for the A PDUs held with the old key, so KEY_STATUS must read 0x1, and 0x1 again after a write of 2 to it. The bench then frees the rings. Each PDU, its ciphered bytes and its PDCP record together, must equal image A (old keys and contexts) up to one PDU and image B (new ones) from it, with at least one PDU on each side, the block must be published and KEY_STATUS must read 0. Then two loads of one slot in consecutive transfers while jobs of both slots wait (see Release 1.7 below)
   * - ``test=mix1 +stall +seed=1``
     - mix1
     - random backpressure on the stream and every AXI channel
   * - ``test=mix2 +axi_error +seed=2``
     - mix2
     - one error response, STATUS.AXI_ERROR
   * - ``test=core_reset``
     - mix2
     - ``core_rst_n`` alone in mid-block, registers at reset values, a beat offered in the first cycle after release (DR-1, DR-2)
   * - ``test=hclk_reset +chain=bridge_states,abandoned``
     - mix1, tiny
     - ``hresetn`` alone in mid-traffic with ``ahb_hreadyout`` high, a write in the first cycle after release, ``hresetn`` at a write request, pulses shorter than an ``hclk`` period during STATUS writes (DR-1, DR-3, DR-7). Then transfers abandoned by ``hresetn`` (see Release 1.7 below)
   * - ``test=short_reset``
     - sdap, tiny
     - a one-cycle ``core_rst_n`` pulse during a register read, which ends with ERROR (DR-8)

``test=rekey`` relies on two things that the interface allows but does not promise. The walk must stop part of the way into its block of 180 PDUs while the MAC ring is full, or the run fails with no PDU on the new side. At least one PDU of bearer A must be parsed but not yet started when the walk stops, or KEY_STATUS reads 0 after the third key and the run fails. PDUs 112 to 151 are all on bearer A, so that the PDUs held there are A's wherever the walk stops within that range. On this RTL the walk stops after PDU 135, and PDUs 131 to 135 are held. The third key is never used, because A is on NEA0 by then.

Record rings above SIZE 12
--------------------------

Case ``ringclip`` gives the MAC, RLC and PDCP rings SIZE 15, 14 and 13, which the interface takes as 12. The rings therefore have 4,096 slots each, at 0x10000, 0x20000 and 0x30000, and the payload ring has 8 slots at 0. Software frees slots only on RING_FULL.

.. list-table::
   :header-rows: 1

   * - Block
     - Contents
     - Expected
   * - 0, 1
     - 2,730 subPDUs of three bytes each, an empty PDCP PDU on a UM bearer with one record in every record ring
     - all three rings hold 4,096 unreleased records within block 1, and the engine waits until software frees block 0
   * - 2
     - 8,192 one-byte MAC CEs
     - a wait on the MAC ring at record 1,367 of the block. Record 4,097 finds the ring held by the block alone, so it and the 4,095 after it are dropped, the MAC list ends at record 4,096 and RING_OVERFLOW is set
   * - 3
     - two NEA2 PDUs, a CE and one three-byte subPDU
     - the MAC ring is full at the first record of the block

The final WRITE_INDEX values of the payload, MAC, RLC and PDCP rings are 4, 9,560, 5,463 and 5,463. The slot of an index is the index modulo 4,096 with or without the clip, so only the point at which a ring counts as full shows it, through the waits, the overflow and the ring check of the testbench. On this RTL the case reports RING_FULL four times, where the model has three waits, which is within the range of 3 to 4 that the testbench allows (see RING_FULL reports below). The ring check finds 4,096 slots held at most in each record ring. A run of the case alone takes 118,657 core cycles. The whole run ``test=ringfull +then=ringclip`` takes 0.9 s of wall time alone and 1.5 s among the parallel runs of the sign-off command.

The clip was removed from an uncommitted copy of ``desc_writer`` (SIZE taken as written), and the bench was built on that copy by hand with the bench's own build command. ``+test=ringfull +then=ringclip`` then passes ringfull and ringwait and stops in ringclip after 31 errors of the ring check, one for each record ring and allocation from 4,096 on, the first being ``BENCH FAIL ringfull, case ringclip, cycle 84531: ring 1: allocation 4096 at 0x10000 with READ_INDEX 0, 4096 slots not released, ring of 4096``. The run stops before the memory image and the registers are compared, so their differences on that RTL were not seen. The model's own test of the clip (SIZE 15 on the MAC ring, a block of 4,100 one-byte CEs, WRITE_INDEX 4,096 and RING_OVERFLOW) fails on a model that takes record rings up to SIZE 15.

RING_FULL reports
-----------------

In the cases whose software frees slots only on RING_FULL, the testbench counts the reads of STATUS in its service loop that find RING_FULL set, and it clears the bit before it writes the four READ_INDEX registers one after another. By the interface's rule for ring full and overflow, that count depends on how far l2dl gets between these accesses. The case generator therefore gives each of these cases the least and the most count that the testbench can see in any order of events that the interface allows, as the reference model's notes describe, and the release 1.1 testbench (``eco/bench.patch``) fails a count outside that range. The frozen 1.0 testbench asks only for at least one report and does not read the range.

.. list-table::
   :header-rows: 1

   * - Case
     - Least (the model's waits)
     - Most
     - Release 1.0 RTL
     - Release 1.1 RTL
   * - ``ringfull``
     - 3
     - 9
     - 4
     - 4
   * - ``ringwait``
     - 7
     - 12
     - 9
     - 9
   * - ``ringclip``
     - 3
     - 4
     - 4
     - 4
   * - ``rekey``
     - 1
     - 1
     - 1
     - 1

In ``ringclip`` the first wait is on the MAC ring in block 1, when the RLC and PDCP rings are also full. The testbench's write of the MAC ring's READ_INDEX ends it, and l2dl then needs the RLC record of the same subPDU before the RLC ring's READ_INDEX is written. That is a new wait and a second report. The PDCP wait after it begins while the bit is still set, and blocks 2 and 3 add one MAC wait each (run r23). In ``ringfull`` the RLC ring is needed in the same way during the second and the third service, and the payload waits of blocks 2 and 4 begin together with MAC waits, so seven waits give four reports. The ranges of ``ringfull`` and ``ringwait`` are wide, because their payload and record waits can be seen together or apart in many orders.

A copy of ``regs`` in which the first overflow also sets RING_FULL was built by hand, as for the clip above. ``+test=ringfull +then=ringclip`` passes ringfull and ringwait, whose overflow falls inside a wait already reported, and stops in ringclip with ``BENCH FAIL ringfull, case ringclip, cycle 134976: 5 RING_FULL reports, where the case allows 3 to 4``, the only error of the run. A copy that sets RING_FULL at every dropped record fails 14 times at the testbench's three clears during the overflow of block 2, and then at the count (18 reports).

Key loads between and during blocks
-----------------------------------

Case ``keys`` stops the stream after a block, waits until it is published, and then takes a group of steps (register writes, reads, and reads repeated until they match). The model takes the writes of a group between the same two blocks. One group instead holds ``m_axi_awready`` and ``m_axi_wready`` low from before its block is sent until 4,000 core cycles later, and takes its steps 1,000 cycles into the hold. The case has bearers A (NEA2) and C (NEA1) on key slot 0 and B (NEA1) on key slot 1, and five blocks. It runs after case ``bounds`` and a core reset.

.. list-table::
   :header-rows: 1

   * - After block
     - Steps
     - Expected
     - Mutant
   * - 0
     - key words 0 to 2 of both slots with new values, without word 3
     - KEY_STATUS reads 0, and block 1 deciphers with the keys of the set-up
     - 107, ``regs``: load condition inverted, so a slot loads its staging register whenever no load is asked for
   * - 1, whose last six PDUs are on slot 0
     - two loads of slot 0 at rest, four words each
     - KEY_STATUS reads 0 within 200 reads, and block 2 deciphers slot 0 with the second key
     - 13, ``hdr_walker``: a queue entry never releases the key it took, so the second load, which targets the bank of those PDUs, waits for ever
   * - 2
     - a load of slot 1 at rest with the key of the set-up, four words
     - KEY_STATUS reads 0 within 200 reads, and block 3 deciphers slot 1 with the key of the set-up
     -
   * - 3, held
     - one NEA1 PDU of 1,100 bytes on slot 1, then three of 6, 11 and 23 bytes, and two loads of slot 1 during the hold
     - KEY_STATUS reads 0x2 during the hold and 0 within 200 reads after it, the short PDUs decipher with the key of the set-up, and block 4 with the second new key
     - 24, ``l2dl``: the cipher controller's busy flag of slot 1 bank 1 held at 0, so the load ignores jobs that wait in the job queue

Every load of a slot writes the bank that is not loaded and then makes it the loaded bank, and a PDU takes the loaded bank when it is parsed. After the core reset slot 1 is loaded by the access rules (word 3 written with 0xDEADBEEF), by the set-up and by the load after block 2. Block 3 is therefore parsed with slot 1 on bank 1, the first load during the hold writes bank 0, and the second must wait for the jobs on bank 1. KEY_STATUS reading 0x2 shows that these jobs have not started. Without the load after block 2 the held jobs take bank 0, and mutant 24, which touches bank 1 alone, survives. The held case relies on buffer sizes that the interface does not give. The long PDU must outrun the write buffers and the keystream buffer, or every short job starts, and it must end within the walk's reach of the buffered beats, or the short PDUs are parsed after the loads. On this RTL 1,100 bytes meets both, and 500, 800, 1,000, 1,050, 1,200, 1,300, 1,500 and 2,000 bytes were tried and fail on the real RTL. Up to 1,050 bytes KEY_STATUS reads 0 during the hold, and from 1,200 bytes the short PDUs also decipher with the newest key.

Each mutant was applied to an uncommitted copy of the RTL, built into the bench by hand with the bench's own build command, and run with ``+test=bounds +then=keys``. The copy selects each mutant by a plusarg, so that one build serves all three. The same build without a plusarg passes, and so does the bench built from the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result of ``+test=bounds +then=keys``
   * - real
     - pass. KEY_STATUS reads 0 after the words alone and after the loads at rest, 0x2 during the hold (held from cycle 16200 to 20200) and 0 after it
   * - mutant 107
     - fails, block 1 is deciphered with the staged words: ``BENCH FAIL bounds, case keys, cycle 24524: memory 0x02000: expected 131566d75b627efd054d6f028400240d, got c0dad584a8bf6b219b33a8028400240d``
   * - mutant 13
     - fails: ``BENCH FAIL bounds, case keys, cycle 18481: step 15 after block 2: 0x014 read 0x00000001 after 200 reads, expected 0x00000000 mask 0xffffffff``, and block 2 is deciphered with the first of the two keys (memory 0x04000 on)
   * - mutant 24
     - fails, the second load during the hold does not wait: ``BENCH FAIL bounds, case keys, cycle 17433: step 30 after block 4: 0x014 read 0x00000000 after 1 reads, expected 0x00000002 mask 0xffffffff``. The short PDUs of block 3 are then deciphered with the newest key (memory 0x06470 and 0x06480)

With the load after block 2 in case ``keys``, the model's tests pass, the regenerated cases equal the committed ones, and all twelve runs of ``design.json`` pass in ``signoff run signoff/l2dl.toml --only lock,design,bench`` (16 of 16 bench items, ``bench_block_cycles=9315``). The benches built by hand ran ``+test=bounds +then=keys`` alone. Gate-level runs, coverage and the mutation check of the sign-off command were not run on this state.

The sign-off command takes at most twelve runs. ``+then=CASE`` runs one more case after a core reset, as the first case is run (access rules, set-up, service, memory and register checks), so that a run can hold two cases.

Every run also writes distinct values to every ring and bearer register and reads them back in two orders, checks the AXI and AHB-Lite protocol rules throughout, and checks that no port takes or offers a transfer while a reset is asserted. KEY_STATUS must read 0 with all 32 bits on a fresh core, after a write of ones to it and after a key load made at rest, and at the end of every case. ``test=core_reset`` reads it as 0 after the reset.

Every run also checks that the engine never writes a ring slot that software has not released. The bench counts each ring's allocations from the writes it receives: a payload slot by its write at byte offset 0, a record by a single beat with all 16 strobes, and a link (strobes 0x0F00) not at all. The *k*-th allocation since the core left reset, *k* counted modulo 65,536 from the WRITE_INDEX reset value 0, fails when *k* minus the READ_INDEX last written by the bench's software, modulo 65,536, is 2^SIZE or more, with SIZE clipped to its range. The bench takes READ_INDEX from the start of its write and resets the counts with the core. Allocations must also take consecutive slots. Each case prints its allocation counts and the most slots held. The check was shown once to fail by hand, on the bench that the sign-off command builds: ``+ring_check_shrink`` makes it take every ring one SIZE smaller, and

.. code-block:: sh

   build/sig_bench/bench/obj/bench +verilator+seed+1 +test=ringfull +ring_check_shrink +period_ns=1.176

stops after 31 errors, the first being ``BENCH FAIL ringfull, cycle 5071: ring 2: allocation 4 at 0x30040 with READ_INDEX 0, 4 slots not released, ring of 4``. The run is not in ``design.json``.

Results
-------

The results below were taken at commit ``698326e`` on the RTL of ``edef77d``, before the walker fix of ``f7834dc``. Since that fix case ``dense`` passes, and every run passes in the whole sign-off runs r14 and r15 (see the README).

.. code-block:: sh

   python3 -m unittest discover -s model -v
   python3 model/gen_cases.py --out tests/cases
   signoff run signoff/l2dl.toml --only lock,design,bench --out build/sig_bench

The model's 27 tests pass, and the regenerated cases equal the committed ones. Eleven of the twelve runs pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``test=workload``
     - pass, ``FIGURE block_cycles 9315``
   * - ``test=snow +then=mix1``, ``test=sdap +then=errors``
     - pass
   * - ``test=control +then=dense``
     - control passes, dense fails
   * - ``test=bounds``
     - pass
   * - ``test=ringfull``
     - pass
   * - ``test=rekey``
     - pass. KEY_STATUS reads 0x0, 0x1 and 0x1, and PDU 136 is the first of 44 as image B
   * - ``test=mix1 +stall +seed=1``, ``test=mix2 +axi_error +seed=2``
     - pass
   * - ``test=core_reset``, ``test=hclk_reset``, ``test=short_reset``
     - pass

The dense case is never published. Every beat is taken and no AXI write is made:

.. code-block:: text

   BENCH FAIL control, case dense, cycle 34933: no progress for 20000 cycles: BLOCK_COUNT 0 of 3, 50 of 50 beats sent, tready 0, STATUS 0x00
   BENCH FAIL control, case dense, cycle 35268: 143 of 16384 memory lines differ from mem.hex

A ciphered PDU followed by a run of one-byte PDUs of the same bearer is enough. Single blocks of one bearer with no full ring and no key change hang with a PDU of 100 bytes or more followed by six one-byte PDUs, on NEA2 and on NEA1, and pass with 64 bytes and six. The RTL of ``c6b2c6a`` hangs on dense in the same way, so the fault predates the key banks. The first layout of the new ``test=rekey`` hit it with a 120-byte NEA1 PDU before the run of A PDUs, and that PDU was left out of the case.

Each new check was seen to fail once. The bad register files below are uncommitted copies of ``regs.sv`` with one line changed, built into the bench by hand, and ``+case_root=DIR`` makes the bench read its cases from another folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - First failure
   * - Short RLC records in bounds
     - case written by a model that leaves a partly present SN or SO at 0
     - ``memory 0x30240: expected ...0000000080002169, got ...0003000080002169``, and exactly the seven new RLC records differ
   * - KEY_STATUS at rest, read-only, after a load and at the end of a case
     - KEY_STATUS with bit 2 set
     - ``KEY_STATUS at rest: 0x014 read 0x00000004, expected 0x00000000 mask 0xffffffff``, and the same for the three other reads
   * - KEY_STATUS while the third key waits
     - KEY_STATUS bits tied to 0
     - ``rekey step 15: 0x014 read 0x00000000, expected 0x00000001 mask 0xffffffff``, the images still match
   * - A load that waits for held PDUs
     - a load that ignores the PDUs holding the bank
     - KEY_STATUS reads 0, and PDUs 131 to 135 of bearer A, held where the walk stopped, match neither image because they take the third key

The write of ones to KEY_STATUS was seen to fail only through the reserved bit, and no register file that stores a write to it was tried.

On the RTL of the freeze (``c6b2c6a``), which predates the specification change of ``b10007a``, ``test=bounds`` failed on the PDCP records of the four data PDUs shorter than their header, which held a COUNT taken from the bytes present instead of 0. The first form of ``test=rekey`` failed on PDUs 130 and 131, whose ciphered bytes matched neither image while the record of PDU 130 was that of image A. PDUs 0 to 129 matched image A and 132 to 179 image B, and nothing hung.

Gate-level runs, coverage and the mutants of the sign-off command were not run at ``698326e``. They ran in the whole sign-off runs r14 and r15.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs and draws mutants of the RTL. With case ``ringclip`` in the runs, a bench run after release 1.0 at commit 22273d3 (``signoff run signoff/l2dl.toml --only lock,design,bench,coverage``) reaches 99.89% of lines (1,805 of 1,807) and 99.72% of branches (1,071 of 1,074), against 99.63% of branches in release run r21. The branches left are the two round-robin arms of ``cipher_ctl`` that need two or more AES engines and the unreachable default state of ``desc_writer``. The clip of a record ring's SIZE above 12 in ``desc_writer`` is now covered. Before the ring arrays were bounded (run r16, 99.72%) that clip counted as covered, most likely because the read of ring 0, past the array's end, gave the simulator a value above 12.

The mutation check catches 29 of 30 mutants drawn over all modules and 19 of 20 in control logic (runs r15 and r21, and ``--only mutants`` at commit 22273d3 with case ``ringclip``). Two survive, and neither changes any output:

- In ``cipher_ctl``, the condition that holds an AES job back while earlier SNOW 3G jobs still need keystream space, stuck at 1. With one AES engine the engine takes no new block while its result waits, and no result is collected while a SNOW 3G job is at the head, so an early AES job holds at most one of the four keystream entries and SNOW 3G always has room. The condition matters only with more engines, and the testbench may not override parameters.
- In ``hdr_walker``, the second term of the walk-step condition for a block's last beat, stuck at 0. While the walk is open and that beat is in the window, the offset already lies in it, so the first term is true and the second adds nothing.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Tool
     - Result at the commit named in the README
   * - Gate-level runs of every testbench run on the synthesized and final netlists, from random and all-ones starts
     - sign-off command
     - see the README
   * - Equivalence of the placed, scan-stitched netlist with the RTL (CI)
     - equivalence tool, ``make equiv``
     - proved, with ``scan_en`` and ``scan_mode`` held low, x of the RTL left free, and glitches and crossings unchecked
   * - Four-state reset simulation, scan shift, clock layers, insertion and skew, SLVT share, outline, grade in the constraints
     - ``make checks``
     - see ``checks/README.rst`` and the README

The sign-off command's RTL check proves 11,858 of the 11,860 registers in release run r21 and leaves ``u_tb_buffer.west_length[1]`` and ``[2]`` undecided, so those rest on its random runs (in run r16, on the netlist before the changes of the review of the landed design, bits 1 to 3). These bits are the middle bits of the byte count of the last beat: ``ingress`` counts the 16 keep bits with an adder tree, and ``commit_length`` carries that count in its low four bits when the beat is the last one. Bit 0 (the parity of the keep bits) and the bits above 3 (to which the count adds only when all 16 lanes are kept) have simple logic and are proved. The low bits above bit 0 come out of an adder tree that synthesis has rebuilt in another shape, and the middle bits of a population count are a known hard case for a SAT solver held to a conflict limit, as the check is. This cause was found by reading the logic and the check's log, not by a separate run. The project's own equivalence proof of the placed netlist covers the same registers in full, with the scan controls held low.

The unit benches in ``tests/unit/`` check the AES engine against FIPS-197 and SNOW 3G against its conformance test data on their own.

CI
--

``make ci`` runs the model's unit tests, regenerates the cases, and runs lock, design and bench at every level. No level shares another's simulation, because ``l2dl_dual``'s configuration package sets two engines and ``l2dl_fast`` has a package of its own and runs the bench with a 1.0 ns core clock. Coverage and mutants run at ``l2dl`` alone, because the levels share every RTL file but the configuration package, and ``make signoff`` runs them at every level. ``l2dl`` is laid out through placement with its floorplan check and early sign-off. ``l2dl_dual`` and ``l2dl_fast`` are synthesized, and each one's synthesized netlist gets an early sign-off under its own constraints. ``checks/aes_engines.py`` counts the engines of every level's synthesized netlist. The equivalence proof takes each level's last netlist in CI (``l2dl``'s placed one, the synthesized ones of the other two), each against its own level's reference.

CI passed in 1,044 s (17 min 24 s) on a fresh clone of df5bf4c, with a layout and a sign-off running on the machine beside it, and in 1,035 s (17 min 15 s) on a fresh clone of the release commit 8f798f2 with the machine otherwise idle.

.. list-table::
   :header-rows: 1

   * - Step
     - Content
     - Time
   * - ``ci-model``, ``ci-cases``
     - the model's unit tests, the cases regenerated and compared
     - 1 s, 2 s
   * - ``ci-function``
     - lock, design, bench, coverage and mutants at ``l2dl``
     - 308 s
   * - ``ci-function-dual``, ``ci-function-fast``
     - lock, design and bench at ``l2dl_dual`` and at ``l2dl_fast``
     - 170 s, 231 s
   * - ``ci-flow``
     - ``l2dl`` through placement, floorplan check and early sign-off
     - 175 s
   * - ``ci-synth-dual``, ``ci-synth-fast``
     - synthesis, engine count and early sign-off of the synthesized netlist
     - 69 s, 56 s
   * - ``ci-equiv``, ``ci-equiv-dual``, ``ci-equiv-fast``
     - equivalence of ``l2dl``'s placed netlist and of the other two levels' synthesized ones
     - 10 s, 12 s, 10 s

CI lays out neither ``l2dl_dual`` nor ``l2dl_fast``, and it runs none of the checks that need a routed layout (pins, model arcs, the LEF drop-in check). ``make signoff`` runs those at every level.

Release 1.1
-----------

The release 1.1 testbench was the frozen one with ``eco/bench.patch`` applied, and it ran on the RTL with ``eco/rtl.patch`` applied (``make eco1-source``, then ``signoff run signoff/l2dl_eco1.toml``, up to commit 50fd044). From release 1.2 both patches are in ``tb/`` and ``rtl/`` (commit 483f1ce), ``tb/`` is the locked release 1.1 bench, and ``make signoff`` runs it on the one level ``l2dl``. It keeps the twelve runs and adds three tests of a core reset under register traffic, each chained after an existing reset test, and the RING_FULL range check above. After a core reset it reads ``ID`` until the read ends with OKAY, since the register file now answers 32 core cycles after it leaves reset.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Covers
   * - ``clock_stop``
     - ``test=core_reset +chain=clock_stop``
     - E-1: ``core_clk`` stopped, ``core_rst_n`` low for 10,000 ``hclk`` cycles under a read and a write waiting on the core
   * - ``pulse_phases``
     - ``test=short_reset +chain=pulse_phases``, ``hclk`` 250 MHz, then 166 and 100 MHz
     - E-2: pulses of 0.2 to 1.1 ns at every phase of both clocks, each followed by twelve pipelined transfers
   * - ``bridge_states``
     - ``test=hclk_reset +chain=bridge_states``
     - the fall in each bridge state, with and without ``hresetn``, ``hresetn`` alone in the ERROR response, transfers in the first cycles after the response and after the core is ready again, and the pulses at 400 MHz

Every in-flight transfer is held to the bound of E-3 (``ahb_hresp`` by E3, the last response cycle sampled by E5), and every later transfer must be performed once with its own answer, or end with ERROR and not be performed. Run r22 gives the failing lines of each test on the 1.0 RTL and of the slow sweep on a 1.1 RTL with the register file quiet for 8 cycles, and the pass on the release RTL. The tests observe only the ports, so a request that the core takes and the reset then clears is not seen, and in RTL simulation the bridge always sees a reset at the first ``hclk`` edge, so the later capture that the bound allows for is not exercised.

Coverage and mutants of release 1.1 come from the sign-off of ``l2dl_eco1`` in run r25 (``make signoff`` from a clean checkout of 33a8e96): 99.89% of lines (1,809 of 1,811) and 99.63% of branches (1,071 of 1,075), the same as in run r24 before the RING_FULL range check was added to the patch. Besides the three branches left in release 1.0, the error acknowledge in ACCESS (``state <= xerr ? ERROR : RESPOND`` with ``xerr`` high) is no longer reached. The core gives that answer only to a request raised before its reset, and the 1.1 bridge withdraws such a request before the register file answers again, so the answer never meets a waiting transfer. The branch stays as the defence it was in release 1.0. The mutation check catches 29 of 30 mutants over all modules and 19 of 20 in control logic, with the same two survivors as release 1.0. The gate-level runs of all twelve runs pass on the synthesized 1.1 netlist and on the ECO's final netlist. With the range check in the patch ``ringwait`` reports RING_FULL eight times against nine with the 1.0 bench, inside its range of 7 to 12. The cause of that difference was not traced; the rule above lets the count follow the timing of the testbench's service.

Release 1.2
-----------

Release 1.2 runs the locked release 1.1 bench, unchanged, on the folded RTL, which adds one change of its own: each macro's clock is gated in its SRAM wrapper by the access enable (the chip enable of each ``fakeram_256x64``, and the write and read enables of each register file's write and read clock). The gate's model in ``sim/`` passes the clock only while the enable latched in the low phase is high, so a macro now sees no edge in a cycle without an access, which is when its model does nothing. All sixteen bench items pass on this RTL with the same block cycles (9,315) as on the 1.1 RTL (run r28 and every later run), and the gate-level runs of the sign-off pass on the synthesized and the final netlists.

Coverage and mutants are unchanged by the gating: 99.89% of lines and 99.63% of branches, with the same uncovered branches as release 1.1, and the mutation check catches 29 of 30 mutants over all modules and 19 of 20 in control logic, with the same two survivors. These figures are those of the release run named in the README. The bench cannot tell a gated macro clock from a free one where the macro's enable is low, so a fault that left a gate open all the time, or gated a macro on the wrong enable while that enable and the macro's own were high together, would show only in power; the sign-off power check's activity, run on the bench's workload, is what shows the gating (42.86 mW of the macros' view power in the baseline run r27, 3.56 mW from run r28 on).

The project's own equivalence proof (``make equiv``, in CI) proves the placed netlist of the folded RTL with the gates, as it proved that of release 1.0.

Release 1.3
-----------

Release 1.3 runs the locked bench of release 1.1, unchanged, at both levels. Each level's design description lists its own configuration package, so the simulator, synthesis and the sign-off elaborate the same engine count. The derivative is the first run of the two-engine paths of ``cipher_ctl`` since the first freeze, and so the first since the key staging of the second review, the change of release 1.1 and the macro clock gates. All sixteen bench items pass at both levels. A workload block takes 4,707 core cycles with two engines against 6,000 allowed, and 9,315 with one against 12,000 (runs r37 and r38).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``
     - ``l2dl_dual``
   * - Lines covered
     - 99.89% (1,809 of 1,811)
     - 99.89% (1,809 of 1,811)
   * - Branches covered
     - 99.63% (1,071 of 1,075)
     - 99.81% (1,073 of 1,075)
   * - Mutants caught, all drawn
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20

With two engines the round-robin arms of ``cipher_ctl`` are reached, so the derivative's only uncovered branches are the unreachable default state of ``desc_writer`` and the error acknowledge of the bridge's ACCESS state (release 1.1 notes above). Of the two survivors of ``l2dl``, the ``cipher_ctl`` one, the condition that holds an AES job back while earlier SNOW 3G jobs need keystream space stuck at 1, is caught on the derivative by the run ``mix1`` with stalls (mutant 3). The ``hdr_walker`` one survives there too and is listed in ``tb/pending``, since the bench is locked for this release. It is the second term of the walk-step condition for a block's last beat, stuck at 0. While the walk is open and that beat is in the window, the offset already lies in it, so the first term is true and the second adds nothing. No test can tell it from the RTL.

Mutants and coverage run at both levels in ``make signoff``, and at ``l2dl`` alone in CI, since both levels build from the same files. The equivalence proof of CI proves ``l2dl``'s placed netlist and the derivative's synthesized netlist, each against its own level's reference.

Release 1.4
-----------

The speed grade ``l2dl_fast`` runs the locked bench with a core period of 1.0 ns in every run (``+period_ns=1.0``). Its pulse sweep runs at 4.1 ns of ``hclk``, then in each quarter of the core cycle at 6.1, 10.1 and 17.4 ns. At 1.0 ns a period of whole nanoseconds keeps every ``hclk`` edge at one core phase, and the grade's first bench, at 4, 6 and 10 ns, failed its own phase checks:

.. code-block:: text

   BENCH FAIL short_reset, case pulse phases, hclk 4.0 ns, cycle 43134: no pulse under a transfer in quarter 1 of the core cycle
   BENCH FAIL short_reset, case pulse 2, read, hclk 6.0 ns, core quarter 1, cycle 46918: no launch edge in 200 hclk cycles puts the fall in quarter 1 of the core cycle

At commit b642bbc, ``signoff run signoff/l2dl_fast.toml --only bench`` passes 16 of 16 items in 175 s, with 9,315 block cycles, and every transfer in flight at a pulse ends by E4. ``l2dl``'s bench passes 16 of 16 at the same commit.

Quiet cycles at 1 GHz
~~~~~~~~~~~~~~~~~~~~~

The register file of ``l2dl_fast`` is quiet for 40 core cycles after a reset, against 32 at the other levels (Interface of l2dl, section Resets). The sweep at 17.4 ns is the grade's test of that count. The same bench run on an uncommitted copy of the grade's configuration package with 32 cycles fails through writes that end with ERROR and are still performed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 149 s
   BENCH FAIL short_reset, case pulse 1, write, hclk 17.4 ns, core quarter 1, cycle 733208: read back after the reset: 0x050 read 0xa5100dad, expected 0x00000000 mask 0xffffffff
   BENCH FAIL short_reset, case pulse 1, write, hclk 17.4 ns, core quarter 2, cycle 879855: read back after the reset: 0x050 read 0xa5100f09, expected 0x00000000 mask 0xffffffff

RTL simulation cannot reach the case that the interface derives. The bridge always sees the reset at the first ``hclk`` edge and withdraws the request at E2, the crossing has no delay, and the synchronizer never loses an edge. In the sweep the earliest fall comes *Th*/16 after an ``hclk`` edge, so E2 comes 1.94 *Th* after the fall, and a copy fails once that exceeds about (*N* + 1) *Tc*. No copy of 32 cycles or more fails near 100 MHz. The sweep's pulses are at most 1.1 ns wide and fall at least *Th*/16 before the next edge, so above 17.6 ns none of them spans an ``hclk`` edge and the sweep fails its own coverage check. The bench can therefore tell 32 cycles from the grade's count only between 17.3 and 17.6 ns, and it cannot reach the period at which 40 cycles fail.

The margin is shown instead by the first failing period of the sweep, which follows the core side of the derivation. One shifted sweep per period, from 16.1 to 23.1 ns in steps of 0.2 ns, ran in the simulator outside sign-off on copies of the configuration package. A period fails when a pulse's transfers fail, and the sweep's own coverage and phase lines are not counted.

.. list-table::
   :header-rows: 1

   * - Register file
     - First failing ``hclk`` period
     - (*N* + 1) *Tc* / 1.94
     - Slowest ``hclk`` of the derivation
   * - 32 cycles at 1.176 ns (``l2dl``)
     - 20.3 ns
     - 20.0 ns
     - 12.15 ns
   * - 32 cycles at 1.000 ns
     - 17.3 ns
     - 17.0 ns
     - 10.33 ns
   * - 40 cycles at 1.000 ns (``l2dl_fast``)
     - 21.3 ns
     - 21.2 ns
     - 13.00 ns

The failing period moves by 4.0 ns from 32 to 40 cycles at 1.000 ns, which is the 8 added core cycles over 1.94, and by 3.0 ns from 1.000 to 1.176 ns at 32 cycles. The simulated core side therefore counts as the derivation does, and the grade's 40 cycles fail at a slower ``hclk`` than ``l2dl``'s 32 in simulation, as they do in the derivation. A harness outside the repository holds the register file and its reset synchronizer, with the request high and a 20 ps pulse 50 ps before a core edge. It registers the first answer at core edge 36 with 32 cycles (35.05 ns after the fall at 1.000 ns, 41.21 ns at 1.176 ns) and at edge 44 with 40 cycles (43.05 ns), the (*N* + 4)th edge of the derivation.

The locked bench also bounds the count from above. After a core release at 400 MHz, ``clock_stop`` and ``bridge_states`` need 4 of the 12 transfers that follow to be performed. At 1.000 ns this holds up to 58 cycles and fails from 60, so 64, the next power of two, fails the bench:

.. code-block:: text

   BENCH FAIL core_reset, case clock stop, read, core_clk stopped with the bus quiet, cycle 15662: 3 of 12 transfers after the release were performed

With 40 cycles all four transfers after the release are performed from 17 ``hclk`` cycles on (``bridge_states``), against 14 with 32 cycles at 1.000 ns and 16 in ``l2dl``.

The withdrawal at E3, the crossing delay and the lost synchronizer edge are covered by the derivation alone, so the margin at 100 MHz is not simulated. The synthesized netlists of ``l2dl`` and ``l2dl_dual`` are byte-equal to release 1.3's, and those of ``l2dl`` and ``l2dl_fast`` are proved equal to their RTL (``make equiv`` with ``EQUIV_SOURCE`` set to the synthesized netlist). At that commit the grade's gate-level runs, coverage, mutants and layout had not run, nor ``l2dl_dual``'s bench. Runs r41 and r42 and CI ran them, as below.

Three levels
~~~~~~~~~~~~

Run r41 laid the grade out with its 40 quiet cycles and run r42 again with its port buffers at their pins, and each was signed off with ``signoff run --record`` (``SIGNOFF PASS l2dl_fast: 28 passed``); the figures below are run r42's and equal run r41's. All twelve bench runs pass at 1.0 ns, among them the pulse sweep at 4.1, 6.1, 10.1 and 17.4 ns of ``hclk``, and the gate-level runs of all twelve pass on the synthesized and the final netlists from three random starts and from all ones. The figures of ``l2dl`` and ``l2dl_dual`` are those of release 1.3 (run r39), since neither level's RTL, bench or final layout changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l2dl``, run r39
     - ``l2dl_dual``, run r39
     - ``l2dl_fast``, run r42
   * - Core period of the bench
     - 1.176 ns
     - 1.176 ns
     - 1.0 ns
   * - Bench items
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - Block cycles of the workload
     - 9,315
     - 4,707
     - 9,315
   * - Lines covered
     - 99.89% (1,809 of 1,811)
     - 99.89% (1,809 of 1,811)
     - 99.89% (1,809 of 1,811)
   * - Branches covered
     - 99.63% (1,071 of 1,075)
     - 99.81% (1,073 of 1,075)
     - 99.63% (1,071 of 1,075)
   * - Mutants caught, all drawn
     - 29 of 30
     - 30 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - Gate-level runs, synthesized and final netlists
     - pass
     - pass
     - 24 of 24 items
   * - Left to random runs by the RTL check
     - 2 of 11,883 registers
     - 3 of 37,991 compare points
     - 2 of 11,884 registers (2 of 37,178 compare points)

The grade has the coverage of ``l2dl``: the same two lines and four branches are not reached (the error acknowledge of the bridge's ACCESS state, the two round-robin arms of ``cipher_ctl`` that need two engines and the default state of ``desc_writer``). Its survivors are those of ``l2dl``, the ``cipher_ctl`` condition (mutant 3), which matters only with more than one engine, and the ``hdr_walker`` term (mutant 90), which no test can tell from the RTL. The sign-off equivalence check proves the final netlist against the synthesized one in full, and the RTL check leaves ``u_tb_buffer.west_length[1]`` and ``[2]`` to its random runs, as at ``l2dl``. The four-state reset simulations of the RTL and of the final netlist pass in the own checks of runs r41 and r42.

Neither run showed the quiet count's margin at 100 MHz, which rests on the derivation alone.

Release 1.5
-----------

Release 1.5 changes neither the RTL nor the bench. Against release 1.4 (commit 8f798f2), ``rtl/``, ``tb/``, ``sim/``, ``model/``, ``tests/``, the design descriptions and the constraints are unchanged, so the testbench runs, coverage and mutants of release 1.4 stand for the function. In runs r44 and r45 the synthesized netlist of each level is byte-equal to release 1.4's, so release 1.4's proofs of those netlists hold too. What is new is the layout with its spare cells, and four checks cover it. Each was seen to fail on a bad input, as its commit message records.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Passes on
     - Seen to fail on
   * - Spare cells
     - ``make check-spares``
     - the final databases of runs r44 and r45 at all three levels, ``SPARES PASS: 884 spare cells in 61 islands`` (commit edea0b4)
     - copies of ``l2dl``'s final dump with ``spare_s05_nor0/A`` on a function net and without ``spare_c03_buf`` (commit edea0b4), and copies of a placed dump with a spare flop clocked from a clock gate, a tie net without and a flop with ``dont_touch``, a register's D on a tie net and ``spare_hclk_islands`` at 3. It also fails on a dump cut short, one with a line that cannot be read, an empty one and a missing one (commit 9dca511)
   * - Reach of the islands
     - ``make check-floorplan``
     - the placed DEFs of runs r44 and r45, worst 18.72, 18.09 and 19.05 um at ``l2dl``, ``l2dl_dual`` and ``l2dl_fast`` against 20 um
     - an earlier placement of ``l2dl`` with 55 islands (21.10 um), a copy of it without island ``spare_c03`` (45.21 um) and release 1.4's placed DEF, which has no islands (commit 04d0724), and a copy of run r44's placed DEF of ``l2dl`` without ``spare_c14`` (26.68 um, commit edea0b4)
   * - Spare drives
     - ``make spare-drives``
     - a 20 um net, worst 98.5 ps on ``HB4xp67`` against 120 ps
     - a 35 um net (``SPARE_NET_UM=35``), 142.0 ps on ``HB4xp67`` (commit 1bfe9bf)
   * - Hand-off cell name
     - ``make check-view-names``
     - the views built from the release 1.4 layouts at ``l2dl`` and at ``l2dl_dual`` under its new name, 8 files each (commit 0b1e511), and the views of run r45 at all three levels
     - at ``l2dl_dual``, a copy of the LEF with its macro named ``l2dl``, the layout's netlist, SPEF and GDS in ``final/``, and the release 1.4 Liberty and SDC files under the new file names, and at ``l2dl``, the derivative's views folder (commit 0b1e511)

The spare check reads a dump of the final database, because DEF keeps no ``dont_touch``, and its rules are given in Design checks, section Spare cells. The reach is part of the floorplan check, which CI runs on ``l2dl``'s placed layout. The table of hold cells by class that ``make buffers`` now prints stops without a table on a report line that it cannot read, as seen with the corner line taken out of every report (commit 98bf3db).

Equivalence with the scan controls held low cannot see the spares, because their outputs reach only scan inputs or nothing, so the spare check is what holds their connections. The sign-off's size, structure, equivalence, crossings and RTL checks passed on ``l2dl``'s placed netlist with the spares (``signoff run --only logic`` on a copy of the level's configuration that reads the placed DEF). The RTL check left 3 of 37,219 compare points, ``u_tb_buffer.west_length[1]`` to ``[3]``, to its random runs, as in run r16 (Other checks above).

Run r45 signed off the final layouts of every level with ``signoff run --record``. The bench items pass, and so do the gate-level runs on the synthesized and final netlists from three random starts and from all ones. Coverage and mutants equal those of release 1.4.

.. list-table::
   :header-rows: 1

   * - Figure, run r45
     - ``l2dl``
     - ``l2dl_dual``
     - ``l2dl_fast``
   * - Lines covered
     - 99.89% (1,809 of 1,811)
     - 99.89% (1,809 of 1,811)
     - 99.89% (1,809 of 1,811)
   * - Branches covered
     - 99.63% (1,071 of 1,075)
     - 99.81% (1,073 of 1,075)
     - 99.63% (1,071 of 1,075)
   * - Mutants caught, all drawn and control logic
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Left to random runs by the RTL check
     - 2 of 37,218 compare points
     - 3 of 38,033 compare points
     - 3 of 37,220 compare points
   * - Scan-shift check
     - 16 chains of 743 and 744 flops
     - 16 chains of 760 and 761 flops
     - 16 chains of 744 flops

The sign-off equivalence check proves each final netlist against its synthesized one in full. The clock-tree check counts the spare flops among its sinks and passes at every level. CI passed on 3210c8b, whose build inputs are those of the release commit 5ce6648, in 1,078 s beside the record runs. Its equivalence step proves ``l2dl``'s placed netlist, spares included, against the RTL, and at the other two levels the synthesized netlists, which hold no spares. The release run r46 repeated the whole sign-off on a fresh clone of 5ce6648, with every check passing at every level and the same figures. The equivalence checker also proved the placed netlists of ``l2dl_dual`` and ``l2dl_fast`` with their spares against their RTL (run r45).

Release 1.6
-----------

The bench is unchanged in release 1.6, and two checks are added.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Passes on
     - Seen to fail on
   * - ``scan_en`` at every SE pin in shift
     - ``make check-scan-shift``
     - the final netlists of release 1.5 and of run r50 at every level, ``SE at 1 on 11903 scan flops at 3796 edges`` at ``l2dl`` (12,175 pins at ``l2dl_dual``, 11,904 at ``l2dl_fast``), the clock gates' SE pins reported apart
     - a copy of release 1.5's final netlist of ``l2dl`` with the SE pin of ``u_hdr_walker.u_sdu_decode.count_mac[15]`` tied low, whose chain still shifts (``SCAN_SHIFT FAIL: SE not 1 at 1 of 11903 scan flops``), a copy with the SE of ``g_aes[0].u_aes_ctr.done`` tied low, a clock gate's SE left open, a wrong instance count and missing counts (commit ad2dad7)
   * - Transition on every clock net
     - ``make check-clock-tree``
     - the final layouts of run r50, worst 59.8, 53.4 and 56.0 ps at SS against 60 ps
     - run r47's layout of ``l2dl`` (27 pins, 103.9 ps), release 1.5's three layouts (9, 11 and 13 pins, worst 64.2, 81.4 and 62.5 ps) and run r49's ``l2dl_dual`` (8 pins, 72.3 ps) (commit df44db5)

The SE taps are generated from the netlist and counted apart from it, so a netlist whose scan flops the monitor does not reach fails on the count. The shift exception of release 1.6 rests on this check: with ``scan_en`` high at every SE pin, no D pin of a scan flop is sampled while the chains shift. ``make hold-correlation`` and ``make clock-lead`` are reports, not checks. The first stops on a missing or empty report, as seen on a layout report emptied by hand.

Release 1.9
-----------

Release 1.9 adds two chained tests and a power-up variant. The sign-off command takes at most twelve runs, so the run ``test=mix1 +stall`` chains ``stopped_hclk_reset`` and ``stopped_hclk_write`` after its case, and the run ``test=control +then=dense`` starts ``hclk`` only 500 ns after ``core_rst_n`` is released (``+hclk_start_ns=500``), at every level. The bench can stop ``hclk`` low after a falling edge and run it again at any time with a rising edge. Every other run keeps its ``hclk`` edges, and on the release 1.8 RTL the logs of the eleven runs without ``+hclk_start_ns`` at ``l2dl`` are those of its release run r56 but for the source line of the final message and the simulator's wall time.

.. list-table::
   :header-rows: 1

   * - Test
     - Trials
     - Pass rule
   * - ``stopped_hclk_reset``: bus idle, ``hclk`` stopped, ``core_rst_n`` low 6.6 ns later for 56 ns with ``core_clk`` running, ``hclk`` running again 0 to 100 ns after the release in steps of 2 ns and at 341 ns, then a read of ID, a write of RX_DELIV 5 or a read of it at the second ``hclk`` edge, offered again after each ERROR
     - 156
     - OKAY within 60 offers, with ID's value, the written value on read-back, or the reset value 0
   * - ``stopped_hclk_write``: as above, with the address phase of a write of RX_DELIV 6 taken at the last edge before the stop
     - 52
     - OKAY or ERROR; after the core answers again, read-back must show the value after OKAY and 0 after ERROR
   * - Power-up: both resets low, ``core_rst_n`` released, ``hclk`` started 500 ns later and ``hresetn`` released 8 ``hclk`` cycles after that
     - 1
     - a read of ID ends OKAY within 40 offers, then the case runs

On the release 1.8 RTL all three fail at ``l2dl``, ``l2dl_dual`` and ``l2dl_fast`` (``signoff run --only design,bench`` with this bench). At ``l2dl`` and ``l2dl_dual`` 93 of 156 trials of ``stopped_hclk_reset`` fail, every restart from 42 ns on (44 ns at ``l2dl_fast``, 90 trials), and 33 of 52 of ``stopped_hclk_write`` (32 at ``l2dl_fast``). The writes restarted at 38 and 40 ns (40 and 42 ns at ``l2dl_fast``) ended with ERROR and were performed:

.. code-block:: text

   BENCH FAIL mix1, case stopped hclk reset, trial 63, hclk restarted 42.0 ns after the release, read of ID, cycle 27800: read of ID ended with ERROR after 60 ERROR, the core has been ready since before hclk ran
   BENCH FAIL mix1, case stopped hclk write, trial 19, hclk restarted 38.0 ns after the release, cycle 109352: write of 0xa5a000b0 to RX_DELIV 6 ended with ERROR, then RX_DELIV 6 read back 0xa5a000b0, expected 0x00000000
   BENCH FAIL control, case power-up, hclk started 500.0 ns after the release of core_rst_n, cycle 890: 40 reads of ID after the reset in a row ended with ERROR

The mended RTL with the bridge's request raised even while its reset synchronizer's output is low (the gate of ``core_active`` alone) passes ``stopped_hclk_reset`` and the power-up, and fails 33 of 52 trials of ``stopped_hclk_write``, every restart from 38 ns on, each a write that ended with ERROR and was performed. The summary line of that test counts the responses and reads "ERROR and not performed in 52" there, so its failure lines and count of failed rounds are what judge it.

On the mended RTL every run passes at every level, in the release run of each (run r58) and in CI on commit e0f0c17, with these summaries at each:

.. code-block:: text

   stopped hclk reset, 156 trials: OKAY at the first offer in 0, at most 4 ERROR before OKAY
   stopped hclk write, 52 trials: the write OKAY and performed in 0, ERROR and not performed in 52, at most 3 ERROR before the core was ready
   stopped core reset, 142 trials: the read in flight ended OKAY in 58, the next transfer OKAY in 0 and ERROR after core_clk ran again in 0

The tests run at 400 MHz of ``hclk`` with one pulse width, one stop time before the fall and the power-up at 500 ns only. ``irq`` after ``hclk`` runs again is not checked. A reset pulse that only one reset synchronizer takes cannot be made in the bench.

Release 1.8
-----------

Release 1.8 adds the chained test ``stopped_core_reset`` after ``clock_stop`` in run ``test=core_reset`` at every level. RX_DELIV 3 holds 0x00004003 and RX_DELIV 7 0x00008007. In each of 142 trials the bench starts a read of RX_DELIV 3, stops ``core_clk`` 3.0 to 10.0 ns after its address phase in steps of 0.1 ns, pulls ``core_rst_n`` low 0.3 ns later for 12 ns, offers a read of RX_DELIV 7 or a write of a fresh value to it 17 ns after the release, and lets ``core_clk`` run again 54 ns after the release. The sweep puts the stop in the core cycle between the register file's taking the read and its acknowledge at every level, at several phases of the two clocks.

The read of RX_DELIV 3 is judged as a transfer in flight at a core reset (Interface of l2dl, section Resets). The second transfer reaches a core that cannot leave reset without ``core_clk``, so it must end with ERROR before the clock runs again. A later read of RX_DELIV 7 must return 0, and a write that ended OKAY would have to be read back.

On the release 1.7 RTL at ``l2dl`` all 142 trials fail (``signoff run --only design,bench`` on that RTL with this bench). The bridge took the core as ready once its own view of the reset had cleared, so the second transfer waited for ``core_clk`` in 138 trials and ended with ERROR only after the clock ran. In the other 4 it ended OKAY, the reads with the value from before the reset:

.. code-block:: text

   stopped core reset, 142 trials: the read in flight ended OKAY in 58, the next transfer OKAY in 4 and ERROR after core_clk ran again in 138
   BENCH FAIL core_reset, case stopped core reset, trial 48, read of RX_DELIV 3, core_clk stopped 5.4 ns after edge A, then read of RX_DELIV 7: read of RX_DELIV 7 ended 62.30 ns after the release (core_clk running from 54 ns) with OKAY and 0x00008007, the core is in reset and this is the value from before the reset
   BENCH FAIL core_reset, case stopped core reset, trial 51, read of RX_DELIV 3, core_clk stopped 5.5 ns after edge A, then write of RX_DELIV 7: write of RX_DELIV 7 ended 62.20 ns after the release (core_clk running from 54 ns) with OKAY, the core is in reset

The same run on the release 1.7 RTL at ``l2dl_dual`` and ``l2dl_fast`` (run r56) also fails all 142 trials at each level. At ``l2dl_dual`` the second transfer waited for ``core_clk`` in 139 trials and ended OKAY in 3 (two reads with 0x00008007, one write). At ``l2dl_fast``, whose core cycle of 1.0 ns puts the stop at more phases of the two clocks, it waited in 128 and ended OKAY in 14 (seven reads with 0x00008007, seven writes):

.. code-block:: text

   l2dl_fast: stopped core reset, 142 trials: the read in flight ended OKAY in 58, the next transfer OKAY in 14 and ERROR after core_clk ran again in 128
   l2dl_fast: BENCH FAIL core_reset, case stopped core reset, cycle 46028: 142 of 142 rounds failed, 0 faults at the ports and 149 in responses and values
   l2dl_dual: stopped core reset, 142 trials: the read in flight ended OKAY in 58, the next transfer OKAY in 3 and ERROR after core_clk ran again in 139

On the mended RTL it passes at every level in CI on commits 050c2d9 and 1eb293d, and in the release run of every level (run r56), with the whole bench. The test runs only at ``hclk`` of 400 MHz and with the one pulse width and restart time above. It does not sweep the phase of the release against ``core_clk`` separately from the stop.

Release 1.7
-----------

Release 1.7 adds two tests to existing runs, since the sign-off command takes at most twelve. Each fails on the RTL of release 1.6 at ``l2dl``, ``l2dl_dual`` and ``l2dl_fast`` and passes on the mended RTL at every level.

Case ``keyload`` (``+then=keyload`` after ``test=rekey``) has two blocks of 200 PDUs with 0 to 6 payload bytes in random order, on NEA1 bearers with key slot 1 (LCIDs 15 and 16) and NEA2 bearers with key slot 0 (LCIDs 17 and 18). The model writes the memory image under slot 1's first key K0 and under the two keys K1 and K2 that the bench loads, which differ from K0 in word 3 alone, chosen so that every ciphered PDU of slot 1 differs under all three. In each of 19 trials the bench resets the core, holds ``m_axi_awready`` and ``m_axi_wready`` low, starts the stream and, 400 to 760 core cycles after the first beat in steps of 20, writes slot 1 word 3 with K1 and in the next transfer with K2, and then lets the memory run. Each PDU of slot 1 must match the image of exactly one key, and along the walk the keys must run K0, K1, K2 and never back. Every other byte and record must match the first image. On the RTL of release 1.6 the trials at 460, 600, 720 and 740 cycles fail at ``l2dl`` and ``l2dl_fast``, and those at 420, 660 and 680 at ``l2dl_dual``:

.. code-block:: text

   BENCH FAIL rekey, case keyload, keys 460 cycles into the stream, cycle 46324: PDU 11 of slot 1 (bytes 0x00148 to 0x00149) deciphered with K1 after PDU 10 with K2

The bench cannot tell from the ports when a PDU was parsed. A fault that puts K2 on a PDU parsed with K0, with no K1 PDU between it and the next PDU of the slot, reads as K0, K2, K2 and passes, so the sweep of write moments is what makes the test fail reliably. The test also relies on the walk not having passed every PDU of slot 1 before the writes, which the interface does not promise, and each trial checks that it saw K0 and K2 PDUs.

The chained test ``abandoned`` (``+chain=bridge_states,abandoned`` after ``test=hclk_reset``) resets the AHB-Lite master with ``hresetn``, which drops its transfer at the fall, also between two ``hclk`` edges. While it runs, HREADY comes from a model of the interconnect, high when no transfer of l2dl is in its data phase, where the other runs feed ``ahb_hreadyout`` back. A port monitor fails, at each edge with ``hresetn`` high, ``ahb_hreadyout`` low or ``ahb_hresp`` high with no transfer of l2dl in its data phase, and an ERROR response that is not two cycles. After each round four reads and writes find a write lost or performed twice and an answer taken for a later transfer. RX_DELIV *b* holds 0x1000 (*b* + 1) + *b*.

.. list-table::
   :header-rows: 1

   * - Part
     - Rounds
     - Release 1.6 RTL
   * - Pulses with no ``hclk`` edge, falling 0.1, 0.3 or 0.5 periods after each of 8 edges from the address phase of a read or write of RX_DELIV 3, 0.4 to 0.5 periods wide, then a transfer to RX_DELIV 6 in the first cycle after the release
     - 96
     - 60 fail, for example ``read of RX_DELIV 6 ... ended OKAY with 0x00004003 after 1 cycles, the register holds 0x00007006``
   * - Transfers refused with the core in reset (the reset one or two edges ahead), or of ``ahb_hsize`` 0 or 1, or a read waiting on the core, under pulses falling 0.3 to 2.2 ns into each of the first three cycles with one edge inside or none, and pulses falling 2.2 ns after the address phase for 2.4 to 8 ns
     - 84
     - the bridge's assertion ``error_two_cycles`` stops the run in round 0; with assertions off, 67 fail, for example ``second ERROR cycle with ahb_hreadyout 0 ahb_hresp 0``
   * - ``core_clk`` stopped 5.2 to 6.6 ns after the address phase of a read of RX_DELIV 3, ``hresetn`` low for 12 ns from 0.3 ns later, ``core_clk`` running again 15 ns after the release, then a read or write of RX_DELIV 7; and 64 rounds with the clock stopped 2.65 to 8.95 ns after the address phase, half of them under a pulse with no edge
     - 128
     - 56 fail at ``l2dl`` and ``l2dl_dual``, 50 at ``l2dl_fast``, for example ``read of RX_DELIV 7 ... (5 hclk edges in the pulse) ended OKAY with 0x00004003 after 9 cycles, the register holds 0x00008007``

Each part was also run alone (``+test=abandon_between_edges``, ``abandon_refused``, ``abandon_clock_stopped``), since on the RTL of release 1.6 the chained run stops at the assertion before the third part. A write in place of the read in the third part was performed and read back correctly on that RTL, so only the reads fail there. The monitor and HREADY model change nothing in the runs before them, which pass as in release 1.6.

With these tests the mutation check catches 29 of 30 mutants over all modules and 18 of 20 in control logic at ``l2dl`` and ``l2dl_fast``, and 30 of 30 and 18 of 20 at ``l2dl_dual``. A third survivor is new in release 1.7 and the same at every level: in ``ahb_bridge``, the flag that marks a transfer's request as raised, never set. The mended bridge takes a new address phase into its transfer flag at the edge that ends each response and at the first edge after a fall of ``hresetn``, when HREADY is high, so under the AHB-Lite rules no started transfer is left in the flag while the response state is idle, and the flag changes no output. Only an HREADY held low through the last cycle of l2dl's own response would show it, which no interconnect drives, and the testbench offers none. Line and branch coverage are 99.89% and 99.63% at ``l2dl`` and ``l2dl_fast`` and 99.89% and 99.81% at ``l2dl_dual``. The branch of the core's error acknowledge in ``ahb_bridge`` stays uncovered at every level, as in release 1.6.
