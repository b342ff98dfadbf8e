..
   ===========================================================================
   r06_final_mix.rst : Vt recovery and the final-mix sign-off
   ===========================================================================

======================================
Run 17: final Vt mix and its sign-off
======================================

Synthesis mapped most cells and every flop to RVT, and repair added LVT and
SLVT cells on the critical paths, so run 15 already met the specification's
mix. The Vt recovery stage then swapped every cell that its slack allowed
back towards RVT, in order of slack, timing each swap at SS and FF in both
modes with a setup margin of 25 ps and taking back any swap that cut a
scene's slack below its floor. Clock buffers, inverters and gates kept their
LVT and SLVT cells. The recovered database is the final one.

==================  ================  ================
Figure              Before (run 15)   After (run 17)
==================  ================  ================
SLVT cells          1,481 (3.0%)      689 (1.4%)
LVT cells           2,621 (5.3%)      594 (1.2%)
RVT cells           45,053 (91.7%)    47,872 (97.4%)
Leakage at TT       55.14 uW          41.18 uW
Setup at SS         +32.8 ps          +25.0 ps
Hold at FF          +10.3 ps          +10.4 ps
==================  ================  ================

The leakage is the standard cells' at TT, each cell at its Liberty mean; the
memories add about 1.29 mW. Of the 41.18 uW left, 29.07 uW is the 351 clock
cells. 2,896 swaps were kept and 855 taken back. The slacks are the recovery
stage's own, with extracted parasitics. Only the cells' masters changed, so
the routing is run 15's and the GDS was streamed again from the new DEF.

The whole sign-off then ran on the final-mix database, its DEF and the GDS
streamed from it, with ``--record`` (``runs/signoff/run17_signoff.txt``)::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS emt_solver: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

=========================  ==============  ==============
Figure                     Run 15          Run 17
=========================  ==============  ==============
Setup at SS (ps)           +40.7           +31.0
Hold, both modes (ps)      +3.8            +3.8
Drop, VDD                  1.83%           1.83%
Power (mW)                 58.07           58.05
Leakage (mW, memories in)  n/a             1.33
=========================  ==============  ==============

``runs/signoff.csv`` holds the recorded figures. On the same layout the
project's own checks gave: scan flush of all eight chains passed, clock
insertion 344.9 ps and skew 57.5 ps at SS (223.7 and 36.9 ps at FF) passed,
the Vt mix passed, and the drop check with its vectorless power (86.8 mW)
read 2.52% on VDD and 2.26% on VSS, over the 2.5% limit, which stands in
``signoff/pending``.
