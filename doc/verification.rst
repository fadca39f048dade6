Verification
============

The block is verified against a Python reference model (``model/``) by a self-checking top-level testbench (``tb/``) that was written from the specification alone. The model writes each test case to ``tests/cases/`` as the stream to send, the register set-up, the expected image of system memory and the register values to read at the end. The testbench plays the stream, acts as software over AHB-Lite, stands in for system memory behind the AXI master, and compares the whole memory image and the registers with the model's.

Reference model
---------------

The model's ciphers are checked against test data typed in by hand from FIPS-197 (Appendix C.1), the SNOW 3G Design Conformance Test Data (test sets 1 and 4) and TS 33.401 Annex C (128-EEA1 test set 1, 128-EEA2 test sets 1 and 3). Its COUNT rule is checked at both window edges and across the SN wrap. Unit tests also check the key rule (words 0 to 2 are staged and change nothing, a write of word 3 loads the four staged words, a core reset clears both), a PDCP data PDU shorter than its header (COUNT 0, not deciphered) and an L past the block end on a ciphered bearer (error record, no RLC record). ``python3 -m unittest discover -s model`` runs these checks, and CI also regenerates every case and compares it with the committed files.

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
   * - ``test=control``
     - control
     - RLC STATUS and PDCP status reports among data PDUs on a ciphered AM bearer (DR-6)
   * - ``test=bounds``
     - bounds
     - lengths checked before any record or job: an L past the block end on an NEA2 and on an NEA1 bearer gives an error record and leaves no keystream for the next block, an RLC PDU shorter than its header gets an RLC record alone, a PDCP data PDU shorter than its header gets COUNT 0 and is not deciphered, empty cipher ranges, subheaders cut by the block end, all between ciphered PDUs of both algorithms
   * - ``test=ringfull``
     - ringfull, ringwait
     - software that frees slots only on RING_FULL, ring overflow, payload SIZE clipping, a core reset with ``scan_mode`` high between the cases
   * - ``test=rekey``
     - rekey
     - a key and context change while PDUs wait: with the MAC ring full from the start, about 3,000 cycles after the first RING_FULL the bench loads new keys into both slots, sets bearer A to NEA0 and gives bearer B another BEARER, then frees the rings. Each PDU, its ciphered bytes and its PDCP record together, must equal image A (old keys and contexts) up to one PDU and image B (new ones) from it, with at least one PDU on each side, and the block must be published
   * - ``test=mix1 +stall +seed=1``
     - mix1
     - random backpressure on the stream and every AXI channel
   * - ``test=mix2 +axi_error +seed=2``
     - mix2
     - one error response, STATUS.AXI_ERROR
   * - ``test=core_reset``
     - mix2
     - ``core_rst_n`` alone in mid-block, registers at reset values, a beat offered in the first cycle after release (DR-1, DR-2)
   * - ``test=hclk_reset``
     - mix1, tiny
     - ``hresetn`` alone in mid-traffic with ``ahb_hreadyout`` high, a write in the first cycle after release, ``hresetn`` at a write request, pulses shorter than an ``hclk`` period during STATUS writes (DR-1, DR-3, DR-7)
   * - ``test=short_reset``
     - sdap, tiny
     - a one-cycle ``core_rst_n`` pulse during a register read, which ends with ERROR (DR-8)

``test=rekey`` needs the walk to stop part of the way into its block of 180 PDUs while the MAC ring is full, which the interface does not promise: if the whole block were parsed before the writes, the run would fail with no PDU on the new side. No run writes key words 0 to 2 without word 3; the model's unit tests cover that rule.

On the RTL of the freeze (``c6b2c6a``), which predates the specification change of ``b10007a``, ten runs pass and two fail. ``test=bounds`` fails on the PDCP records of the four data PDUs shorter than their header, which hold a COUNT taken from the bytes present instead of 0. ``test=rekey`` fails on PDUs 130 and 131, whose ciphered bytes match neither image while the record of PDU 130 is that of image A; PDUs 0 to 129 match image A and 132 to 179 image B, and nothing hangs.

The sign-off command takes at most twelve runs. ``+then=CASE`` runs one more case after a core reset, as the first case is run (access rules, set-up, service, memory and register checks), so that a run can hold two cases.

Every run also writes distinct values to every ring and bearer register and reads them back in two orders, checks the AXI and AHB-Lite protocol rules throughout, and checks that no port takes or offers a transfer while a reset is asserted.

Every run also checks that the engine never writes a ring slot that software has not released. The bench counts each ring's allocations from the writes it receives: a payload slot by its write at byte offset 0, a record by a single beat with all 16 strobes, and a link (strobes 0x0F00) not at all. The *k*-th allocation since the core left reset, *k* counted modulo 65,536 from the WRITE_INDEX reset value 0, fails when *k* minus the READ_INDEX last written by the bench's software, modulo 65,536, is 2^SIZE or more, with SIZE clipped to its range. The bench takes READ_INDEX from the start of its write and resets the counts with the core. Allocations must also take consecutive slots. Each case prints its allocation counts and the most slots held. The check was shown once to fail by hand, on the bench that the sign-off command builds: ``+ring_check_shrink`` makes it take every ring one SIZE smaller, and

.. code-block:: sh

   build/sig_bench/bench/obj/bench +verilator+seed+1 +test=ringfull +ring_check_shrink +period_ns=1.176

stops after 31 errors, the first being ``BENCH FAIL ringfull, cycle 5071: ring 2: allocation 4 at 0x30040 with READ_INDEX 0, 4 slots not released, ring of 4``. The run is not in ``design.json``.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs and draws mutants of the RTL. At the commit named in the README the runs reach 99.89% of lines and 99.71% of branches. The branches left are the two round-robin arms of ``cipher_ctl`` that need two or more AES engines and the unreachable default state of ``desc_writer``.

The mutation check catches 29 of 30 mutants drawn over all modules and 19 of 20 in control logic. Two survive, and neither changes any output:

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
     - proved, with ``scan_en`` and ``scan_mode`` held low and glitches and crossings unchecked
   * - Four-state reset simulation, scan shift, clock layers, insertion and skew, SLVT share, outline, grade in the constraints
     - ``make checks``
     - see ``checks/README.rst`` and the README

The unit benches in ``tests/unit/`` check the AES engine against FIPS-197 and SNOW 3G against its conformance test data on their own.
