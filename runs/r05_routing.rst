..
   ===========================================================================
   r05_routing.rst : routing closure, runs 11 to 15
   ===========================================================================

=================================
Runs 11 to 15: closing the route
=================================

Run 11 was the first detailed route. Global routing left one M4 edge over
capacity at ``u_node_mem1``'s pin face, and detailed routing ended with 11
violations after nine rounds::

   shorts and end-of-line, M5, top-edge pins src_data[0,4], vout_data[49,50,63]
   against the M5 straps that run to the die's edge
   M4 spacing at (8.34, 99.84): u_bstate_mem0's lowest pin 0.048 um above
   its edge, next to the wider u_coef_mem

The pins had been placed before the grid existed, so some sat under strap
ends, and the branch-state memories were off the M4 pitch. Run 12 kept pins
off the strap stretches, raised both branch-state memories by 0.48 um, drew
the clock trunk at the kit's next legal widths (0.12 um on M4 and M5, 0.16 um
on M6 and M7) with double spacing, since the kit has no double-width entry,
and added a check that stops the stage on any over-capacity edge in the
global route. That check stopped run 12 on two edges. Trials of the global
route alone showed that a 3 um strip without M4 reserve along each pin face
and a reserve of 0.20 on M2 to M7 cleared them.

Run 13 then routed with no violations and went through the first whole
sign-off (``r04_first_signoff.rst``). Its failures led to run 14: port
buffers on every switching port, the shift mode timed beside func after the
tree so that hold repair sees the scan enable, and M7 straps every 10 um
under each M9 strap, because the west register files drew their current over
10 um of M6. Run 14 left 255 violations on M4 at the node memories' pin
faces: the strip without reserve had let the global router fill every M4
track in front of the pins, so the detailed router came in from M5. Run 15
dropped the strip and fed each memory's clock leaf by its arrival.

=====================  ========  ========  ========  ========  ========
Figure                 Run 11    Run 13    Run 14    Run 15    Unit
=====================  ========  ========  ========  ========  ========
Overflow edges         1         0         0         0
Detailed-route DRC     11        0         255       0
Setup at SS            +36.7     +38.7     +32.8     +40.7     ps
Hold at FF             +10.1     +8.9      +10.0     +3.8      ps
Hold buffers           964       n/a       1,869     1,328
Drop, VDD              n/a       3.64      n/a       1.83      %
=====================  ========  ========  ========  ========  ========

Setup and hold of runs 13 and 15 are the sign-off figures, hold of run 15
including the shift mode; the others are the router's own extraction. The
second whole sign-off on run 15 passed 28 checks and failed only ``record``.
Run 16 rebuilt the layout from the make targets and gave run 15's DEF byte
for byte.
