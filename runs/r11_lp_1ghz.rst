..
   ===========================================================================
   r11_lp_1ghz.rst : release 1.3, runs 29 to 33
   ===========================================================================

=================================================
Runs 29 to 33: release 1.3, gated memory clocks
=================================================

Release 1.3 is the 1.0 GHz grade with a clock gate on each of the 14 memory
clock pins and spare cells in its base (specification, section 14). Its RTL
is revision 2's with ``lp/rtl.patch``, and its layout is ``make lp-layout``
in ``build/lp`` with the grade's scripts and settings, the memory gates kept
by the clock-tree script (``FLOW_MEMORY_GATES``) and the spares placed by
the placement stage (``FLOW_SPARES``). Release 1.2 drew 64.33 mW on the
workload and 71.80 mW in the stepping window, of which 62.0 mW was the
macros' fixed share, clock pins and leakage, so the gates were the only
change worth its margins.

Run 29
======

Run 29 laid out the gates alone, with no spares, in a scratch folder. The
first clock tree of the gated netlist let two gates see 82 and 73 ps of
clock slew at TT, because their feed wires ran 100 um or more, so a gate
whose feed gives more than 60 ps at SS now takes a small buffer beside it.
Three gates took one (both line memories and ``u_ybase_mem``), and the worst
gate clock pin came to 48.8 ps at TT. The tree's figures against release
1.2's are listed below, from the own clock check with the parasitics of a
sign-off timing run.

==========================  ================  ================
Figure, SS / FF             Run 29            Release 1.2
==========================  ================  ================
Insertion                   299.4 / 197.2 ps  307.2 / 205.0 ps
Skew                        52.7 / 31.8 ps    66.2 / 43.8 ps
Port registers from mean    14.4 / 13.6 ps    13.5 / 9.4 ps
Memory pins from mean       23.0 / 18.6 ps    26.4 ps at SS
==========================  ================  ================

Each gate adds about 30 ps to its memory branch and each leaf about 30 ps,
and the leaf rule climbs the gate's feed to make up for it. The gates'
enables held at least +61.8 ps, the worst two being the line memories',
whose flag then was the inject unit's active flag. That flag follows
``lx_rx_valid`` straight from the port, so the line memories' gates took
the line unit's access registers instead (``memory_busy``, the OR of
``copy_run``, ``copy_read``, ``rx_full`` and ``rx_read``) from run 30 on.

Global routing last reported 7 over-capacity edges before none, where
release 1.2 reported 1. The same placement with release 1.2's ungated tree
gave 4 edges in the same place, beside ``u_node_mem1``'s pins, so the clock
tree was not the cause.

Runs 30 to 32
=============

Run 30 is the first layout of release 1.3 as built by make, with 48 groups
of 11 spare cells on the 20 um grid. Placement held +53.4 ps at SS with
scan flops, gates, OCV and uncertainty at 54.3% utilization, spares
counted, so the layout went on without a change of macros, channels, trunk
or pins. Sign-off's timing checks then read::

   hold/func/FF  0.007198 ns (at least 0), scan_in[2] to u_subst_engine/ring_acc[0][5]$_DFF_P_/SI
   setup/func/SS 0.02651 ns (at least 0), u_branch_unit/g_lane[0].u_lane/u_fma/aln_addend[0]$_DFF_P_/QN
                 to u_branch_unit/g_lane[0].u_lane/u_fma/add_magnitude[47]$_DFF_P_/D

The hold path runs from the scan input through three buffers to the first
flop of chain 2. Sign-off counts the port's input delay from a register at
the mean clock arrival, and at FF the capture flop's clock trails it by
32 ps, while the router's ECO stage had read the path at 12.1 ps or more.
Run 31 raised the ECO stage's margin to 15 ps and left the path at +7.1 ps,
because the router still read it above 15 ps. Run 32 raised the margin to
20 ps, which added 1,886 hold buffers, and sign-off then read +11.1 ps of
hold and +26.5 ps of setup. The runs are listed below.

===  ==========  ============  ==========  ============  ============
Run  ECO margin  Hold buffers  Setup, SS   Hold, FF      Routed cells
===  ==========  ============  ==========  ============  ============
30   12 ps       n/a           +26.5 ps    +7.2 ps       49,407
31   15 ps       188           +26.5 ps    +7.1 ps       49,561
32   20 ps       1,886         +26.5 ps    +11.1 ps      51,259
===  ==========  ============  ==========  ============  ============

The power check of run 30 read 27.89 mW on the whole workload, under the
32.0 mW goal, of which 22.82 mW is the macros' fixed share.

The enable paths of the 14 gates on run 32 are listed below, from ``make
lp-gate-paths`` with the parasitics of sign-off's timing run. Every worst
path starts at a register of the step sequencer.

==============================  ========  =======  ==================================
Gate                            Setup SS  Hold FF  Worst setup path from
==============================  ========  =======  ==================================
``u_node_mem0/u_write_gate``    259.2 ps  108.7    ``u_step_seq/phase_refac``
``u_node_mem1/u_write_gate``    305.0 ps  97.8     ``u_step_seq/phase_refac``
``u_node_mem0/u_read_gate``     325.0 ps  95.4     ``u_step_seq/phase_branch``
``u_node_mem1/u_read_gate``     331.0 ps  83.8     ``u_step_seq/phase_branch``
``u_bstate_mem0/u_write_gate``  341.5 ps  98.3     ``u_step_seq/phase_branch``
``u_coef_mem/u_clock_gate``     348.1 ps  89.1     ``u_step_seq/phase_refac``
``u_lu_mem/u_clock_gate``       357.3 ps  76.8     ``u_step_seq/phase_refac``
``u_elim_mem/u_clock_gate``     366.1 ps  65.7     ``u_step_seq/phase_refac``
``u_bstate_mem0/u_read_gate``   379.6 ps  97.8     ``u_step_seq/phase_inject``
``u_bstate_mem1/u_write_gate``  380.3 ps  93.3     ``u_step_seq/phase_inject``
``u_bstate_mem1/u_read_gate``   401.4 ps  93.3     ``u_step_seq/phase_inject``
``u_line_mem0/u_clock_gate``    412.8 ps  81.6     ``u_step_seq/host_select[6]``
``u_line_mem1/u_clock_gate``    430.8 ps  90.6     ``u_step_seq/host_select[7]``
``u_ybase_mem/u_clock_gate``    454.1 ps  70.0     ``u_step_seq/phase_refac``
==============================  ========  =======  ==================================

Global routing of runs 30 to 32 last reported 2 over-capacity edges before
none, one more than release 1.2. A global route of run 32's clock-tree
database stopped after two rounds places both on vertical edges at
(50.7, 64.4) um, one track over each, in the logic between the west memories
and the LU strip, 8 um from the nearest spare group and away from every
gate. Release 1.2's single edge lay at (54.2, 47.3) um. Detailed routing and
sign-off's routing and DRC checks are clean. No change was made for it, so
the project's target of no more than one edge stays missed (section 14.6 of
the specification).

Run 33
======

Run 33 rebuilt every release from one fresh clone with an empty build
folder, beside the lock folder, and ran each release's sign-off target in
turn: ``make signoff`` (33a) and ``make eco-signoff`` (33b) at commit
``cea04ab``, then ``make grade-signoff`` (33c), and ``make lp-signoff
SIGNOFF_FLAGS=--record`` (33d) after pulling commit ``f349a32``, whose
changes since ``cea04ab`` touch release 1.3's settings, proofs and
documents alone. The grade's layout was built beside run 33a, and release
1.3's beside run 33b. The results are listed below.

=====  ============  =====================================  ==============  ===========
Run    Release       Sign-off                               Final DEF       Time
=====  ============  =====================================  ==============  ===========
33a    1.0           SIGNOFF PASS, 29 passed, own checks    ae59f282...     40.6 min
                     pass
33b    1.1           SIGNOFF PASS, 30 passed, own checks    022d0182...     33.7 min
                     pass
33c    1.2           SIGNOFF PASS, 30 passed, own checks    4118aa23...     30.8 min
                     pass
33d    1.3           SIGNOFF PASS, 29 passed (record N/A,   c0bf1413...     34.6 min
                     written), own checks pass
=====  ============  =====================================  ==============  ===========

The final DEFs of runs 33a to 33c are the released ones byte for byte, so
the memory-gate and spare-cell settings and the other changes of the flow
left releases 1.0 to 1.2 as they were. Run 33d gave run 32's final DEF.
Release 1.3's sign-off read 27.89 mW on the whole workload, against the
32.0 mW goal, +26.5 ps of setup at SS and +11.1 ps of hold at FF. Its own
checks read the clock tree below, against release 1.2's.

==========================  ================  ================
Figure, SS / FF             Run 33d           Release 1.2
==========================  ================  ================
Insertion                   284.9 / 193.3 ps  307.2 / 205.0 ps
Skew                        56.2 / 43.5 ps    66.2 / 43.8 ps
Port registers from mean    20.2 / 6.7 ps     13.5 / 9.4 ps
Latest memory pin           282.3 / 188.6 ps  n/a
Memory pins from mean       32.9 / 28.2 ps    26.4 ps at SS
==========================  ================  ================

The gated memory branches kept the skew at SS 10 ps under release 1.2's and
24 ps under the 80 ps limit, and setup gained 5.5 ps on release 1.2's
+21.0 ps. The memory pins spread further from the registers' mean than in
release 1.2, because the leaf rule corrects only late arrivals and each
climb moves a branch by 30 to 40 ps, but they stay within the 50 ps of the
port registers. The runs' lines are in ``runs/signoff/run33_*.txt``.
