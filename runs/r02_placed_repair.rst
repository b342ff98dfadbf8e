..
   ===========================================================================
   r02_placed_repair.rst : placed timing after the scan stitch
   ===========================================================================

=========================================
Run 7 and 8: timing after the scan stitch
=========================================

Run 7 missed the placed-timing goal of -56 ps by a wide margin::

   u_step_seq/addr_r[4] -> u_step_seq/core_rdata[31]    -68.2 ps   20 levels
   u_lu_mem/addr_in[9]                                   -31.3 ps
   u_inject_unit/u_add/aln_sticky                        -17.3 ps

The host read multiplexer of the step sequencer gathers data from across the
die, and on the worst path x1 cells (OA332x1, AND5x1, INVx1, OA331x1) drove
9 to 11 fF of wire with 140 to 155 ps of slew. The cause was the flow: after
the scan stitch, the incremental placement ran without timing weights, and
no step sized the drivers after placement.

For run 8 the incremental placement after the stitch was made timing-driven
and ``repair_timing -setup`` follows ``repair_design``. It resized 3,262 cells
(2,663 of them by a Vt change) and rebuilt 142 cones.

=========================  ===========  ===========
Figure                     Run 7        Run 8
=========================  ===========  ===========
WNS at SS (ps)             -68.2        +51.3
TNS at SS (ps)             -163.7       0
Hold at FF (ps)            -4.0         -4.8
Utilization                n/a          55.2%
=========================  ===========  ===========

Run 9 repeated run 8 from a full make and gave the same figures to the
digit. The placed netlist of run 9 was proved equal to its RTL snapshot by
the equivalence checker. Hold is shown with ideal clocks, so it is repaired
after the clock tree.
