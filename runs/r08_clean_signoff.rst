..
   ===========================================================================
   r08_clean_signoff.rst : clean sign-off at the specification's outline
   ===========================================================================

=====================================================
Runs 19 and 20: the final layout, and its clean build
=====================================================

Run 19 built the layout of runs 18b and 18d to the final mix in the working
build folder and ran every layout check of the sign-off on it (``--only``
without the bench, coverage and mutants), all of which passed. Run 20 then
rebuilt everything from a fresh clone of commit ``165256e`` with an empty
``build/`` by ``make signoff SIGNOFF_FLAGS=--record``. Its final DEF equals
run 19's byte for byte. A first clean build, of the commit before, had
failed only the record check, since the new outline moved the die area by
2.2% from the figures recorded for run 17, so the flow gained
``SIGNOFF_FLAGS`` and the clean run was repeated with ``--record``.

Run 20 ends as below (``runs/signoff/run20_signoff.txt``)::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS emt_solver: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record

=========================  ==============  ==============
Figure                     Run 17          Run 20
=========================  ==============  ==============
Rows, die area (um2)       890, 38,448     910, 39,312
Utilization at placement   55.2%           53.9%
Setup at SS (ps)           +31.0           +26.4
Hold, both modes (ps)      +3.8            +9.8
Clock latency, sign-off    280.3 ps        258.9 ps
Clock insertion, own, SS   344.9 ps        304.3 ps
Clock skew, own, SS        57.5 ps         50.8 ps
Drop, VDD                  1.83%           1.83%
Power (mW)                 58.05           58.15
Routed standard cells      49,155          49,003
Signal wire (um)           n/a             407,039
=========================  ==============  ==============

The project's own checks on run 20 all passed: scan flush of all eight
chains (longest 1,294), clock insertion 304.3 ps and skew 50.8 ps at SS
(207.4 and 33.7 ps at FF) with sign-off's parasitics, Vt mix SLVT 1.4% and
RVT 97.5%, the four-state check, and the floorplan check (53.9%, aspect
1.536, routing channel without rows).

Worst paths
===========

The five worst setup paths at SS and hold paths at FF of run 20 are listed
below, with slacks in ps (``flow/worst_paths.py`` on the run's timing reports).

========  =====  =====  =====  =====================================  ======================================
Check     Slack  Mode   Group  Start                                  End
========  =====  =====  =====  =====================================  ======================================
setup SS  26.4   func   clk    ``lx_tx_ready``                        ``u_inject_unit/u_line/tx_entry2[38]``
setup SS  26.9   func   clk    ``lx_tx_ready``                        ``u_inject_unit/u_line/tx_entry2[6]``
setup SS  27.1   func   clk    ``lx_tx_ready``                        ``u_inject_unit/u_line/tx_entry1[34]``
setup SS  27.1   func   clk    ``lx_tx_ready``                        ``u_inject_unit/u_line/tx_entry1[39]``
setup SS  27.2   func   clk    ``lx_tx_ready``                        ``u_inject_unit/u_line/tx_entry2[32]``
hold FF   9.8    func   clk    ``lane[1].u_lane/ring_g[4][18]``       ``lane[1].u_lane/ring_g[3][13]``
hold FF   9.8    shift  clk    ``lane[1].u_lane/ring_g[4][18]``       ``lane[1].u_lane/ring_g[3][13]``
hold FF   10.5   func   clk    ``lane[0].u_lane/u_fma/op_a_man[17]``  ``lane[0].u_lane/u_fma/op_a_man[19]``
hold FF   10.5   shift  clk    ``lane[0].u_lane/u_fma/op_a_man[17]``  ``lane[0].u_lane/u_fma/op_a_man[19]``
hold FF   10.6   func   clk    ``lane[0].u_lane/ring_g[0][2]``        ``lane[0].u_lane/u_fma/in_b[26]``
========  =====  =====  =====  =====================================  ======================================

Register names drop their synthesis suffix, and ``lane[N]`` stands for
``u_branch_unit/g_lane[N]``.

Every one of the five worst setup paths starts at ``lx_tx_ready``, which
enters on the east edge with 600 ps of its 1,111 ps spent outside, and ends
on the line unit's transmit queue, four entries of 41 bits
(``tx_entry0`` to ``tx_entry3``) that shift on each accepted word. Inside,
the ready's decode drives a rebuffered net of 36 loads, which takes 72 ps,
and the rest is six gates of queue control. The next step would be to place
the transmit queue against the east pins, or to decode the shift enable of
each entry from registered state ahead of the ready, since the neighbour's
share of the budget is fixed.

The worst hold paths are register to register inside the branch lanes' FMA
and history rings (``ring_g``, ``op_a_man``), where a flop feeds the next on
the same leaf of the clock tree. They hold the 10 ps margin that repair
after the clock tree aims at. The chip's flat timing is expected to read
hold inside a block a few ps worse than the block alone, so the next step,
if the chip's timing asks for it, is a larger hold margin in the tree stage.

Not checked
===========

Sign-off's lock check had nothing to compare in the clean clone, which has
no lock folder beside it. The lock was compared in the working copy, where
the limits file equals the locked one. The mutant draw is sign-off's default
one, and its one survivor (``rtl/refac_chain.v:77``) is the mutant proved
equivalent by ``make proofs``.
