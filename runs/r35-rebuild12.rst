r35-rebuild12: release 1.2 rebuilt on this machine
==================================================

The layout of release 1.2 was built again from a clean checkout of be8a9c9,
so that the layout of ``l2dl`` in release 1.3 can be compared with it. The
machine had been replaced since run r34, and no build of that release was
left. ``make finish``, then ``make views gds spef``, ran at the flow's six
threads with the machine otherwise lightly loaded, from synthesis to the
final DEF in 9 minutes.

The final DEF is the reference for the layout of ``l2dl`` in release 1.3:

::

    d9f7d27d1c90a87639e5a6ccd7d48eadaf8ffc8a09a38f681804797a86fb0514  final/l2dl.def

The ECO stage's slacks, timed with the layout tool's own extraction, were:

::

    func_SS   setup     42.8 tns        0.0 hold     22.7 tns        0.0
    func_FF   setup    125.9 tns        0.0 hold      6.7 tns        0.0

The synthesized netlist of release 1.3's ``l2dl``, whose file list now comes
from its design description and whose engine count comes from its
configuration package, is byte-equal to this run's.

Not run here: the sign-off command, the own checks and the view checks. This
build also served as the input of the pin check's first runs and of the
trace of the models' hold arcs (run r36).
