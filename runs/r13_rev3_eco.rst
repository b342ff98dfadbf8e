..
   ===========================================================================
   r13_rev3_eco.rst : revision 3, runs 35 and 36
   ===========================================================================

=====================================================
Runs 35 and 36: revision 3, metal-only ECO on 1.3
=====================================================

Revision 3 adds ``LAST_WAITS`` at ``0x000A`` and the ID ``0x454D5403`` on
release 1.3's routed final-mix database, with the base's spare cells and new
metal alone (specification, section 15). The change is the delta netlist
``rev3/delta.txt``, the spares are assigned by ``rev3/spare_map.tcl``, and
the layout is the two stages of ``make rev3-layout`` in
``build/rev3/layout``.

Run 35a
=======

The first delta joined each flag at the ``core_rdata`` register's input, as
the plan drew it: an inverter on the old next state and an OAI21 with the
read select and the flag, the read select taken from the read state and the
full address decode. The router's timing after the ECO read::

   u_step_seq/core_rdata[0]$_DFFE_PP_/D  1192.99  1245.58  -52.59 (VIOLATED)
   u_step_seq/core_rdata[1]$_DFFE_PP_/D  1166.09  1158.83    7.26 (MET)

The path into ``core_rdata[0]`` runs from ``addr_r`` through the memory-word
and row-table multiplexers and arrived at the old next state's gate at
1182.9 ps. The inverter and the OAI21, on x1 spares 8 um from the register,
added 62.7 ps, so the released register had kept only about 10 ps at SS.
A probe on release 1.3's database without parasitics had shown 328 ps and
was misleading: the router times no wires until their extraction is read
back. Run 35a ran the stages' scripts from a scratch folder, and its delta
was not committed.

Run 35b
=======

The register value of the read multiplexer (the ``hit_reg`` branch of bits 0
and 1) is qualified further on by ``addr_r[15:8]`` and the read state, and
read about 100 ps before the register's input. The flags therefore join
that branch: each bit's released register-value net is inverted and ORed
with the flag under a decode of ``addr_r[7:0]`` alone, and the OR drives the
multiplexer's pin in the net's place. The RTL patch was changed to the same
structure, ``LAST_WAITS`` as a case of the register value. The delta fell
from 17 to 16 gates. Timing after the ECO, from the router's own extraction,
is listed below with release 1.3's.

=======================================  ============  ============  ============
Figure                                   Release 1.3   Run 35a       Run 35b
=======================================  ============  ============  ============
Setup at SS, router                      +16.6 ps      -52.6 ps      +17.9 ps
Hold at FF, router                       +19.7 ps      +18.3 ps      +18.3 ps
Worst setup through a changed net, SS    n/a           -52.6 ps      +28.8 ps
Worst hold through a changed net, FF     n/a           +22.1 ps      +22.8 ps
Spares used, flops                       n/a           17, 2         16, 2
Detailed-route violations                0             0             0
=======================================  ============  ============  ============

The worst setup path through a changed net is the bit 1 register branch
(``rev3_register1``), and the worst hold path is the ID term, from the
``reg_addr[0]`` port buffer into ``reg_rdata[0]``. The flags' inputs, which
come straight from the wait registers on the line and branch units' gated
branches, held +44.3 ps at FF, so no spare buffer was needed for hold, and
none for setup.

Run 35c: sign-off's checks on run 35b
=====================================

Sign-off's checks ran in parts on run 35b's layout while releases 1.0 to 1.3
were signed off in the clean clone, so that no two whole runs overlapped.
Each part passed::

   PASS  equiv        6 of 6 items passed, 158 s
   PASS  frozen       6 of 6 items passed, 231 s
   PASS  slack        36 of 36 items passed, 780 s
   PASS  clocks       16 of 16 items passed, 1450 s
   PASS  power        4 of 4 items passed, 673 s

The frozen check found no cell added, removed, resized or moved, the base
layers and clock tree equal to release 1.3's, and 34 nets rerouted. Setup
held +26.5 ps at SS and hold +11.1 ps at FF, release 1.3's figures, and the
workload drew 27.89 mW. The own checks on the same database gave release
1.3's clock figures (284.9 and 193.3 ps insertion, 56.2 and 43.5 ps skew,
20.2 and 6.7 ps for the port registers, 32.9 and 28.2 ps for the memory
pins), the same Vt mix, eight chains flushed with the longest at 1,301
flops, and 16 spares used with 2 flops. The layer comparison with release
1.3's GDS found differences on M2 to M7 and V1 to V6 alone.

Run 36e: clean sign-off
=======================

Run 36 rebuilt releases 1.0 to 1.3 in one fresh clone with an empty build
folder, and each ended its whole sign-off in SIGNOFF PASS with its released
final DEF (runs 36a to 36d). The clone was then pulled to commit
``d359558``, and ``make rev3-signoff SIGNOFF_FLAGS=--record`` reran release
1.3's ECO stage, whose script had gained a setting that stays off, gave
release 1.3's final DEF again (``c0bf1413``), ran the ECO stages and ended in
SIGNOFF PASS in 31 minutes::

   PASS  frozen       6 of 6 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 835 s
   PASS  gatesim      24 of 24 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS emt_solver_1ghz_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's final DEF (``6d2b913d``) equals run 35b's in the working build.
Every own check passed, and the figures are those of run 35c. The twelve
runs of revision 3's bench, with the checks of ``LAST_WAITS``, passed on the
RTL, on the synthesized netlist of the patched RTL and on the ECO's final
netlist, from three random starts and from all ones.

What was not checked
====================

The ECO was timed by the router at SS and FF only, as the release's stages
are, and by sign-off at its three corners. The two runs of release 1.0's list
that the design description leaves out run on the RTL only (``make
rev3-sim``), as for releases 1.1 to 1.3. The stepping-window power of
release 1.3's window configurations was not run on revision 3.
