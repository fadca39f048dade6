r04-route: router markers at two descriptor macros
==================================================

With the regions lifted, global routing closed with no overflow and the
tree met its targets (register latency 208 to 227 ps, skew 18.6 ps at SS on
estimated wires). Detailed routing stopped with 766 markers that no longer
fell::

   [WARNING DRT-9910] 766 violations are left after 4 rounds; this layout does not close.

Nearly all lay in two columns, at the west edges of the two descriptor
macros placed R0:

.. list-table::
   :header-rows: 1

   * - x (um)
     - Macro
     - M4
     - M5
     - M6
     - V4, V5
   * - 228.1
     - ``u_desc_ram.u_rlc``
     - 299
     - 43
     - 13
     - 12
   * - 258.3
     - ``u_desc_ram.u_pdcp``
     - 297
     - 50
     - 32
     - 16

The descriptor macros' pins are 24 nm squares on M4, 48 nm apart, and
their M4 supply rails start 24 nm inside the pin column. The markers pair a
signal net with VDD, VSS or the macro's obstruction::

   violation type: Metal Spacing
        srcs: net:_011379_ net:VSS
        bbox = (223.3790, 48.2400) - (223.3920, 48.2880) on Layer M4

The first guess was the pin column's place on the M5 tracks, since both
macros stood on an even multiple of 0.432 um. Moving them one step did not
change the count (769 markers, in the same two columns). Vias kept inside
the pins (``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``) left 769
as well. The mirrored descriptor macro at the same height, whose pins face
east, had none, and neither had the staging macros, whose rails start
96 nm in. All three descriptor macros are now placed MY.

Timing was not the issue: setup slack after routing was 109.8 ps and hold
7.0 ps at the worst scene (shift, FF), on extracted wires.
