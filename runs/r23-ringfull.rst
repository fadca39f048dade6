r23-ringfull: the fourth RING_FULL report of case ringclip
==========================================================

In run ``+test=ringfull +then=ringclip`` the testbench counted four RING_FULL
reports in case ``ringclip``, where the reference model has three waits. The
run was built again with Verilator 5.046 in the build folder, outside the
sign-off command, on the release 1.0 RTL at commit 2d2ce0d, with a small top
that instantiates the testbench and dumps the testbench's top level,
``desc_writer``, ``egress`` and ``regs`` to a VCD file. It passed with the
same counts as the sign-off run (4, 9 and 4 in ``ringfull``, ``ringwait``
and ``ringclip``). Cycles below are the testbench's core cycle count.

Cause
-----

The MAC, RLC and PDCP rings of ``ringclip`` reach 4,096 unreleased records
together in block 1. ``desc_writer`` waits on the MAC record first. The
testbench clears RING_FULL and then writes READ_INDEX of rings 0 to 3 about
17 core cycles apart. The MAC write ends the wait, and the next record is the
RLC record of the same subPDU, whose ring is still full because its
READ_INDEX comes next. That is a wait of its own, and it sets the bit again
after the clear. The PDCP wait after it begins while the bit is still set and
is not seen apart::

   cycle  84527  desc_writer full_wait 0 -> 1, cur_ring 1 (MAC)
   cycle  84528  ev_desc_ring_full, regs status 0x00 -> 0x08       report 1
   cycle  84585  status 0x08 -> 0x00                                cleared
   cycle  84712  READ_INDEX 0 = 1 written
   cycle  84729  READ_INDEX 1 = 2730 written
   cycle  84739  full_wait 1 -> 0                                   MAC record taken
   cycle  84743  cur_ring 1 -> 2 (RLC)
   cycle  84744  full_wait 0 -> 1
   cycle  84745  ev_desc_ring_full, status 0x00 -> 0x08             report 2
   cycle  84746  READ_INDEX 2 = 2730 written
   cycle  84756  full_wait 1 -> 0
   cycle  84760  cur_ring 2 -> 3 (PDCP), full_wait 0 -> 1 at 84761
   cycle  84762  ev_desc_ring_full, status stays 0x08
   cycle  84763  READ_INDEX 3 = 2730 written
   cycle  84773  full_wait 1 -> 0
   cycle  85035  status 0x08 -> 0x00                                cleared
   cycle 112376  full_wait 0 -> 1 (MAC, block 2), status 0x08 at 112377   report 3
   cycle 126435  status 0x00 -> 0x20 (RING_OVERFLOW)
   cycle 134649  full_wait 0 -> 1 (MAC, block 3), status 0x21 -> 0x29     report 4

The READ_INDEX cycles are those at which the testbench starts each AHB
write. The register changes a few cycles later, and ``full_wait`` falls 10
cycles after the start. In ``ringfull`` the same happens on the RLC ring at
cycles 5841 and 6149, during the second and third services, while the
payload waits at 5214 and 5590 begin with MAC waits at 5242 and 5620 and the
payload wait at 5983 begins while the bit is set. Seven waits give four
reports there.

Every wait sets the bit once, and the RLC wait is a real one, so the RTL is
not at fault. The interface now states when RING_FULL is set and why the
count depends on when software frees each ring. The case generator gives the
range of counts that the testbench's software can see in each case over every
order the interface allows, and the testbench holds its count to that range.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``ringclip``, 1.0 RTL
     - 4 reports, passes (at least 1)
     - 4 reports of 3 to 4, passes
   * - ``ringfull``, ``ringwait``, ``rekey``, 1.0 RTL
     - 4, 9 and 1 reports, pass
     - 4 of 3 to 9, 9 of 7 to 12, 1 of 1 to 1, pass
   * - the same four cases, 1.1 RTL
     - not run
     - the same counts, pass
   * - ``ringclip``, ``regs`` with RING_FULL also set at the first overflow
     - 5 reports, the only difference, so it would pass (not run)
     - ``5 RING_FULL reports, where the case allows 3 to 4``, 1 error

The bench of the sign-off command on the 1.0 RTL ended::

   PASS  bench        16 of 16 items passed, 335 s

On the 1.1 RTL (``make eco1-source``) the four ring-full cases passed with the
same counts, and the bench check failed only in ``test=short_reset`` with
``read 0x000 ended with ERROR``. The unchanged testbench of main, built by
hand on the 1.1 RTL, fails that test in the same way, so the failure does not
come from this change.

Not run: coverage, mutants and the rest of the sign-off, and CI. The variant
was checked with the new testbench alone. The range of ``ringfull`` and
``ringwait`` is wide, so a single extra report there would pass. Only the
signals named above were traced, and the AHB side of the READ_INDEX writes
was read from the testbench's own record of them.
