..
   ===========================================================================
   r09_eco_rev2.rst : revision 2 as an ECO on release 1.0's layout
   ===========================================================================

========================================================
Runs 21 to 23: release 1.0 rebuilt, and the ECO of rev 2
========================================================

Run 21 rebuilt release 1.0 from an empty ``build/`` with the frozen flow. Its
final DEF has the released sha256 (``ae59f282...a5230c``), and ``make
signoff`` ended in SIGNOFF PASS with every own check passing
(``runs/signoff/run21_signoff.txt``). Runs 22 and 23 made revision 2 on that
database by the scripted ECO stages of ``eco/eco.mk``.

Selection
=========

The patched RTL was synthesized with release 1.0's script. A structural
comparison of the two netlists found the logic of 6,267 endpoints rebuilt,
although only a few had changed in function, so it could not select the
change. The equivalence checker, run on the released against the patched
netlist register by register, named the two points that differ
(``reg_rdata`` bits 0 and 1, the ``ID``) and the six registers without a
partner. With the points that read a new register (``reg_rdata`` bits 7 and
8 and the synchronizer stages) that made ten points, whose fan-in logic holds
53 gates in the patched netlist. Sign-off's equivalence check later proved
the ECO netlist equal to the patched netlist at 9,172 registers, 168 outputs
and 1,032 macro pins, so the selection missed nothing.

Port timing
===========

Run 22a copied the cones as synthesized, hung their inputs on the released
nets, and joined each new flop to the nearest leaf of its clock. Every
layout check of sign-off passed on it (20 checks, ``--only``), but the
router's timing showed the core reset's path to ``step_busy`` 20 ps slower,
and the views showed these moves at SS::

   step_done     +20.00 ps  cell_rise from clk (rising_edge)
   step_busy     +19.18 ps  cell_rise from clk (rising_edge)
   lx_tx_valid   +17.27 ps  cell_rise from clk (rising_edge)
   reg_rdata[0]  +14.14 ps  cell_rise from cfg_clk (rising_edge)

The cause was new load on weak register outputs. Two copied cells hung on
``u_sync_core_rst/held``, whose DFFHQNx1 then took 131 ps instead of 100 ps,
and a wire to ``tx_wait``'s logic hung on ``tx_count[2]``. A first attempt to
share inverters took one that drives ``reg_rdata[7]``'s port buffer and
slowed that output by 66 ps, so sharing had to avoid port paths. Run 22b
changed the patch script, not the target: copied inverters and buffers take a
net of the same value from the released buffer tree where one has 150 ps of
setup slack and reaches no output port (10 of them), a register output that
reaches a port feeds its new logic through one buffer beside the flop (one,
on ``tx_count[2]``), and a clock leaf whose registers reach no port is
preferred. The largest moves of the models fell as below.

====================  ==========  ==========
Port, SS              Run 22a     Run 22b
====================  ==========  ==========
``step_done``         +20.0 ps    +2.2 ps
``step_busy``         +19.2 ps    +0.4 ps
``lx_tx_valid``       +17.3 ps    +6.6 ps
``reg_rdata``         +14.1 ps    +13.0 ps
``reg_addr`` (setup)  -37.0 ps    -44.1 ps
====================  ==========  ==========

Run 22b's whole sign-off ended in SIGNOFF PASS, but its mutant draw left a
survivor in release 1.0's front end (``reg_port``, the state match of
``ack_r``'s logic inverted), which delays both edges of ``reg_ack`` by one
``cfg_clk`` cycle. The interface specification now gives that latency, and
the patched testbench checks it. The survivor fails there, and run 23 is the
clean build with that testbench.

Result
======

Run 23 rebuilt release 1.0 and the ECO from a fresh clone of commit
``5bfde5b`` with an empty ``build/``, beside the lock folder, by ``make
eco-signoff SIGNOFF_FLAGS=--record`` (``runs/signoff/run23_rev2_signoff.txt``).
Its figures against release 1.0's are listed below.

=========================  ==============  ==============
Figure                     Run 21 (1.0)    Run 23 (rev 2)
=========================  ==============  ==============
Setup at SS (ps)           +26.4           +26.3
Hold, both modes (ps)      +9.8            +9.0
Cells added, removed       n/a             50, 8
Cells resized, moved       n/a             0, 0
Nets rerouted              n/a             152
Placed standard cells      49,003          49,045
Drop, VDD and VSS          1.83%, 1.79%    1.83%, 1.79%
Power (mW)                 58.15           58.15
Mutants caught             29/30, 19/20    29/30, 18/20
Longest scan chain         1,294           1,295
Clock insertion, own, SS   304.3 ps        304.3 ps
=========================  ==============  ==============

The frozen check passed all seven items: ports, pins, pin order, outline,
placement and clock tree unchanged, with the except list matching exactly
the eight removed gates and the six new clock sinks. The own checks passed on
the ECO database: scan flush of all eight chains (chains 2 and 5 one flop
longer), clock insertion and skew as release 1.0's, Vt mix SLVT 1.4% and RVT
97.5%, the four-state check on the patched RTL, and the floorplan check on
revision 2 as placed (53.9%, 9,144 scan flops, 28 synchronizer flops).

Run 23's draw caught the front-end mutant of run 22b. Of its survivors, two
are release 1.0's, proved equivalent by ``make proofs``
(``refac_chain.v:77``, ``refac_colq.v:95``). The third, ``step_seq.v:302``
(``step_state == S_BRANCH`` stuck at 1 in the logic of ``step_finish``), is
one that release 1.0's run set aside by rule, as changing only a memory's
idle pins or unused reads; revision 2's run did not finish that analysis
and counts it. No test was written for it, and no proof was run then. The
1.0 GHz grade's runs added its proof to ``make proofs`` (run record
``r10_grade_1ghz.rst``), with those of the five mutants of the changed lines
that were listed as equivalent.

The layout carries no spare cells, so the ECO uses the base layers: 50 new
cells, placed in gaps freed of fill, and every mask changes. The two new
scan flops join scan chains 2 and 5 of ``clk``, since every flop but a
synchronizer's is a scan flop, and the four synchronizer flops stay plain.

Worst paths
===========

The five worst setup paths at SS are release 1.0's, from ``lx_tx_ready`` into
the transmit queue (+26.3 to +27.1 ps). The worst hold path at FF is new: the
scan link from ``u_refactor_seq/u_copy/start_reg[1][1]`` into ``tx_wait``'s
scan input, +9.0 ps in both modes. It stands 1 ps under the 10 ps margin that
the flow's hold repair aims at, because the ECO repairs only where a path
fails, and it fails none. The next hold paths are release 1.0's
(``ring_g`` in lane 1, +9.8 ps, and ``reg_wdata[29]``, +9.9 ps).

Not checked
===========

No metal-only variant was tried, since the layout has no spare cells. The
five mutants of the changed lines that are listed as equivalent rest on
reasoning, not on a proof, and one listed miss stays open in
``signoff/pending``. The hold margin of the new scan link was not raised to
10 ps.
