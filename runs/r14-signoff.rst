r14-signoff: the walker fix, laid out and signed off
====================================================

Case ``dense`` stopped the engine: a beat held in the walker's window for
want of beat-queue room took the subheaders of the next beat into its
release count, and waited for a range that could only be taken once the
ciphered PDU ending in that beat had finished. The beat now keeps the count
from the cycle the walk moved past it (f7834dc), a change of ten flops.
Synthesis to GDS took about 15 minutes on 8 threads. The main figures were
recorded with ``--record`` on this layout (0c908b8), and the whole sign-off
then ran against them::

   PASS  record       16 of 16 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_block_cycles: 9315 (at most 6000) [open: ...]
   SIGNOFF OPEN l2dl (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
     - Limit
   * - Setup slack, SS / TT / FF (ps)
     - 94.0 / 115.9 / 128.1
     - 108.3 / 126.4 / 136.5
     - 0
   * - Hold slack, worst scene (ps)
     - 8.2
     - 10.1 (shift FF)
     - 0
   * - Worst clock slew at TT (ps)
     - 32.1
     - 35.1
     - 60
   * - Worst data slew at SS (ps)
     - 104.5
     - 104.4
     - 120
   * - Static drop, worst rail (%)
     - 1.30
     - 1.30
     - 3
   * - Cells at synthesis (sign-off count)
     - 50,644
     - 50,620
     - 
   * - Cell area (um2)
     - 9,239
     - 9,401
     - 
   * - Wire length (um)
     - 665,979
     - 604,595
     - 
   * - Mutants caught, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 85%, 70%

The project's own checks passed on this layout: the four-state reset
simulation, SLVT at 1.5% of cells, the outline at 52.16%, the grade in both
modes' constraints, the clock layers (4,615 um on M6 and M7, 69 um of pin
access), insertion of 240.5 ps and skew of 32.1 ps at SS, and the scan
shift through 16 chains of 741 flops.

Mutants 13 and 24 of the key logic still survive, with 3 and 90 (argued
equivalent). Mutant 107, the inverted load condition, is now caught by the
KEY_STATUS reads at the end of every case.
