r15-signoff: whole sign-off with the final tests
================================================

Run r14 left three mutants of the new key logic alive (13, 24 and 107).
Case ``keys`` (run ``test=bounds +then=keys``) now writes key words alone,
loads a slot twice at rest and loads a slot twice while its jobs wait in
the job queue behind a held AXI write channel. The whole sign-off ran again
on the unchanged r14 layout at commit e4f30ea::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN l2dl (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Mutants caught, all
     - 27 of 30
     - 29 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Lines and branches covered
     - 99.89%, 99.72%
     - 99.89%, 99.72%

The layout figures are those of r14. The survivors are mutants 3 and 90,
argued equivalent with one AES engine in the verification notes. The run
shared the machine with a CI run, and took 23 minutes.
