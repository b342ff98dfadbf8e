..
   ===========================================================================
   r01_outline.rst : outline re-derived from the first placement
   ===========================================================================

=======================================
Run 1 and 2: outline from the placement
=======================================

Run 1 placed the first full netlist (40,948 cells, 8,372 registers) in the
plan's first outline of 160.0 x 234.36 um (868 rows). Utilization came out
at 55.3%, over the 54% target, because the placed cells with taps covered
20,744 um2 against the 6,100 um2 of cells the plan had assumed plus its
taps.

The outline was re-derived as the plan says, growing only in y::

   height = 20,744 um2 / 0.54 / 160.0 um = 240.1 um  ->  890 rows, 240.30 um

Run 2 placed a slightly newer netlist in 160.0 x 240.30 um (aspect 1.50).

=========================  ===========  ===========
Figure                     Run 1        Run 2
=========================  ===========  ===========
Rows                       868          890
Utilization                55.3%        54.0%
WNS at SS (ps)             -12.0        +16.4
Hold at FF (ps)            +1.5         -1.9
=========================  ===========  ===========

The worst paths of run 2 were the lane multiply-add's add stage (+16.4 ps,
about 31 levels), the substitution engine's row pointer (+21.6 ps) and the
injection adder's alignment (+21.8 ps). The RTL grew to 43,881 cells
afterwards, so run 8 sits at 55.2%. A further re-derivation would give about
910 rows; it was not made, since 55.2% is within the floorplan check's two
points.
