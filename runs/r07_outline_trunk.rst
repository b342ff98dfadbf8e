..
   ===========================================================================
   r07_outline_trunk.rst : outline at 54%, refactor channel and clock trunk
   ===========================================================================

=================================================
Runs 18a to 18d: outline, channel and clock trunk
=================================================

Runs 17 and earlier stood on an outline of 890 rows, derived from run 1's
smaller netlist, so the frozen netlist placed at 55.2% instead of the
specification's 54%. The frozen netlist's cells, taps and macros take about
21,220 um2 at placement, so the outline became 910 rows (160.0 x 245.70 um,
39,312 um2, aspect 1.54). Run 18a placed it with the macros where run 17 had
them and read 54.0%.

Refactor channel
================

In run 17 the channel between ``u_ybase_mem`` and ``u_elim_mem`` (21 um)
held no standard cells. No register drives or captures those two memories'
pins: their address, write data and enables come from the mux between the
refactor sequencer and the register port, and their read data go straight
into the sequencer's fetch and copy logic and the host read mux, all of
which sit in the main region. The placement of run 18a measured the pins as
below (``flow/macro_pins.tcl`` at placement, SS, estimated parasitics).

==================  =====  ==============  ============  ==========
Macro               Pins   Length (um)     Longest (um)  Setup (ps)
==================  =====  ==============  ============  ==========
``u_ybase_mem``     91     9,704           227.4         +254.3
``u_elim_mem``      91     9,895           242.2         +268.5
``u_lu_mem``        91     6,408           184.6         +60.3
==================  =====  ==============  ============  ==========

The two memories' pins have over 250 ps of setup slack, so timing gives no
reason to pull logic into the channel, and any cell put there would only
move the long wire to its other side. The channel was therefore narrowed to
8.01 um, which serves the via stacks of the 182 facing pins on M5 and M6 and
holds no row, and ``u_lu_mem`` and ``u_ybase_mem`` moved 13.00 um east. The
main region gained 13 um across the full height of the strips. Run 18b
placed the same netlist on that floorplan.

=========================  ==========  ==========
Figure at placement        Run 18a     Run 18b
=========================  ==========  ==========
Setup at SS (ps)           +38.7       +65.0
Hold at FF (ps)            +0.5        +3.9
Signal wire, HPWL (um)     369,565     361,451
``u_ybase_mem`` pins (um)  9,704       9,935
``u_elim_mem`` pins (um)   9,895       10,392
``u_lu_mem`` pins (um)     6,408       5,804
``u_lu_mem`` setup (ps)    +60.3       +96.6
Utilization                54.0%       53.9%
=========================  ==========  ==========

The floorplan check now holds the two facing pin rows to an 8 um channel
without rows, and every other pin face to the 15 um channel with taps. It
failed as intended on run 18a's placement (``a row at 120.69 0.00 lies in
its routing channel``) and on run 17's (``55.2% is not within 0.5 points of
54.0%``).

Clock trunk
===========

The trunk of run 17 carried the clock from the southwest pin to the split
buffer through two repeaters, one every 75 um. Its wire is 0.12 um wide on
M4 and M5 and 0.16 um on M6 and M7 at double spacing, a fifth of the plain
wire's resistance, so the repeaters cost more than they saved. Runs 18c and
18d built the same floorplan to the finished layout, 18c with run 17's trunk
and 18d with the root driving the 190 um to the split buffer directly. The
own clock check read the finished layouts with their extracted parasitics.

==============================  ==========  ==========
Figure                          Run 18c     Run 18d
==============================  ==========  ==========
Trunk buffers, root to taps     5           3
Insertion at SS (ps)            322.9       288.9
Mean register arrival, SS (ps)  297.7       264.8
Skew at SS (ps)                 53.8        53.7
Insertion at FF (ps)            209.7       188.6
Skew at FF (ps)                 36.3        36.3
Setup at SS (ps)                +46.8       +47.4
Hold at FF (ps)                 +9.1        +9.9
Router violations at the end    0           0
==============================  ==========  ==========

On run 18d the root drives 36.7 fF with a slew of 36 ps at the split buffer,
and the trunk from the pin to the main tap's output takes 83.8 ps at SS,
against 135 ps through the repeaters. The tree below the main tap keeps
seven levels, which is most of what is left. The north tap still takes
three pad buffers to meet the main tap's mean arrival, since its registers
lie close to the split. Feeding the north tap from the root, ahead of the
split, would save those buffers and is the next step if insertion ever
binds again.

Runs 18a and 18b stopped at placement, and 18c and 18d at the finished
layout without Vt recovery or sign-off. The clean run of the same scripts is
recorded in the next record.
