r38-record: l2dl rebuilt in release 1.3, and the figures of both levels recorded
================================================================================

Release 1.3 changed files that ``l2dl``'s stages read: the RTL file list
(a configuration package ahead of the package, and the engine count taken
from it in ``rtl/l2dl.sv``), ``tools/synth.tcl`` (the list from make),
``flow/settings.tcl`` (the level's settings file read last, and the pin
script named) and ``flow/pins.tcl`` (which sources that script). ``make
handoff`` at six threads therefore rebuilt ``l2dl`` from synthesis. The
synthesized netlist is byte-equal to release 1.2's, and so is the final DEF
(run r35)::

    d9f7d27d1c90a87639e5a6ccd7d48eadaf8ffc8a09a38f681804797a86fb0514  build/final/l2dl.def
    d9f7d27d1c90a87639e5a6ccd7d48eadaf8ffc8a09a38f681804797a86fb0514  (run r35) final/l2dl.def

``make check-pins`` on it: ``PINS PASS: 477 pins as in release 1.1's table``.

``signoff run --record`` then ran at each level on its last layout, one after
the other: ``l2dl_dual`` on run r37's build, then ``l2dl`` on this one.

::

    SIGNOFF PASS l2dl_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l2dl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's 14 figures were added to ``runs/signoff.csv`` (commit
c3a4d04). Those of ``l2dl`` were written again and equal the rows recorded
from run r33, so the file did not change. At ``l2dl`` the mutation check
again leaves mutants 3 (``cipher_ctl``) and 90 (``hdr_walker``); at the
derivative mutant 3 is caught by the run ``mix1`` with stalls (run r37).

The own and view checks were not run on this build of ``l2dl``; the release
run does.
