..
   ===========================================================================
   r10_grade_1ghz.rst : the 1.0 GHz grade, runs 24 to 28
   ===========================================================================

===========================================
Runs 24 to 28: the 1.0 GHz grade of rev 2
===========================================

The grade is revision 2's RTL laid out anew with ``clk`` at 1,000 ps
(specification, section 13) by ``make grade-layout`` in ``build/grade``.
Synthesis ran the release's script with the grade's constraints. Its own
estimate of the layout missed the clock by 94 ps, against 3 ps to spare for
release 1.1's netlist at 1,111 ps, and it took more LVT cells to close the
gap (7,773 LVT and 1,162 SLVT cells, against 2,087 and 1,202). The cell
count of each unit against release 1.1's (``make grade-units``) is listed
below.

====================  ============  ============  ========
Unit                  Release 1.1   1.0 GHz       Change
====================  ============  ============  ========
memory wrappers       335           214           -36.1%
top and ports         1,339         1,381         +3.1%
``u_branch_unit``     2,099         2,104         +0.2%
``u_inject_unit``     3,811         3,924         +3.0%
``u_lane0``           6,133         6,168         +0.6%
``u_lane1``           6,196         6,190         -0.1%
``u_refactor_seq``    6,672         6,744         +1.1%
``u_reg_port``        345           342           -0.9%
``u_step_seq``        3,457         3,575         +3.4%
``u_subst_engine``    8,012         8,154         +1.8%
``u_subst_fma``       5,127         5,113         -0.3%
total                 43,526        43,909        +0.9%
====================  ============  ============  ========

Runs 24 and 25
==============

Run 24 took the release's floorplan, grid, scan, placement, clock tree,
routing and finish stages unchanged. At placement it held +46.0 ps at SS
with scan flops, clock gates, OCV and uncertainty, at 54.0% utilization,
so the grade went on to routing without a change of outline, macros,
channels or trunk. The finished layout held +19.0 ps of setup at SS, but
hold at FF fell to +8.2 ps on the router's extraction, under the flow's
10 ps margin, which the route stage had met on global-route parasitics.

The routed database therefore takes the flow's ECO stage ahead of Vt
recovery, with its own extraction and a 12 ps margin, 2 ps beyond the flow's
to cover the gap to sign-off's extraction. Run 25a used the repair's default,
which also pads ends that already meet the margin: 1,148 buffers and 375
resized cells for 48 ends under it, with hold at +14.5 ps. Run 25b, in a
scratch folder, mended only the ends that missed, by an option of the
router's repair: 36 buffers and +12.0 ps. The ECO stage now does so (``flow/eco.tcl``), and
Vt recovery keeps a 10 ps hold floor for the grade.

Run 26
======

Run 26 is run 24 with the ECO stage and Vt recovery. Its whole sign-off
passed 28 checks and failed two::

   FAIL  frozen       2 of 4 items passed, 440 s
         fail pins: 338 changes: cfg_clk (was M4 0.0 178.944 0.084 178.968,
              is M4 0.0 180.864 0.084 180.888), ...
         fail pin_order: 314 changes: ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for emt_solver_1ghz

The floorplan had placed the pins for the grade's own netlist, so 338 of
them moved along their edges, and the grade would not have been a drop-in.
The floorplan stage now copies every pin of release 1.0's floorplan, which
release 1.1 kept, when ``FLOW_PIN_DEF`` names it, and stops unless every
port is copied. Release 1.0 rebuilt from the changed script with its final
DEF byte-identical. The record check needs the grade's first run with
``--record``, which the clean run gives.

Run 27
======

Run 27 is the grade with release 1.0's pins. Placement fell to +35.6 ps at
SS, still within 5% of the period, at 54.0% (46,756 placed cells). Global
routing needed three extra rounds where release 1.0 needed two: 26 edges
were over capacity after the first routes, 3 after the first extra round and
1 after the second, none after the third, where release 1.0 had 15 and then
1. The last count reported before none is one edge in both, so the overflow
column gives one edge. A trial at a placement density of 0.58 (in place of
0.60) reached one edge after its first extra round but lost about 4 ps of
setup, and was not taken. Detailed routing ended with no violation. The ECO
stage added 10 hold buffers.

Its whole sign-off (``make grade-signoff``) passed 29 checks, frozen
among them, and failed only ``record``, since no figures of the grade had
been recorded yet::

   PASS  frozen       4 of 4 items passed, 372 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  gatesim      24 of 24 items passed, 1316 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 1931 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL emt_solver_1ghz (not signed off): 29 passed; failed: record

Setup held +21.0 ps at SS and hold +11.0 ps at FF in both modes, so every
path keeps the flow's 10 ps hold margin. The bench's runs, the workload,
FMA corner and substitution runs among them, passed on the synthesized and
the final netlist (gatesim). The own checks all passed: scan flush of all
eight chains, the four-state check, clock insertion 307.2 ps and skew
66.2 ps at SS (205.0 and 43.8 ps at FF) with port registers within 13.5 ps
of the mean (9.4 ps at FF), the Vt mix, and the floorplan check at 54.0%.

The figures of runs 26 and 27 are listed below with release 1.0's and
release 1.1's (runs 20 and 23). Slacks, power and drop are sign-off's, the
clock figures the own check's, and the Vt mix the recovery stage's.

=============================  ===========  ===========  ===========  ===========
Figure                         Release 1.0  Release 1.1  Run 26       Run 27
=============================  ===========  ===========  ===========  ===========
Period of ``clk``              1,111 ps     1,111 ps     1,000 ps     1,000 ps
Utilization at placement       53.9%        53.9%        54.0%        54.0%
Placed cells at placement      46,655       n/a          46,857       46,756
Setup at placement, SS         +65.0 ps     n/a          +46.0 ps     +35.6 ps
Overflow, last before none     1 edge       n/a          4 edges      1 edge
Setup at SS                    +26.4 ps     +26.3 ps     +21.7 ps     +21.0 ps
Hold at FF, both modes         +9.8 ps      +9.0 ps      +10.1 ps     +11.0 ps
Routed standard cells          49,003       49,045       49,219       48,812
Clock insertion, own, SS       304.3 ps     304.3 ps     285.4 ps     307.2 ps
Clock skew, own, SS            50.8 ps      50.8 ps      41.4 ps      66.2 ps
SLVT, LVT, RVT after recovery  1.4, 1.1,    1.4, 1.1,    1.8, 2.5,    1.8, 1.5,
                               97.5%        97.5%        95.7%        96.7%
Power, workload                58.15 mW     58.15 mW     64.32 mW     64.33 mW
Drop, VDD                      1.83%        1.83%        2.03%        2.03%
Frozen pins and pin order      n/a          kept         moved        kept
=============================  ===========  ===========  ===========  ===========

The placed cells of runs 26 and 27 differ because placement sees other pins.
Skew rose by 25 ps with the release's pins and stays under the 80 ps limit.

Run 28
======

Run 28 rebuilt everything from a fresh clone of commit ``36e5dbe`` with an
empty ``build/``, beside the lock folder. ``make signoff`` (run 28a) gave
release 1.0's final DEF byte for byte (``ae59f282...a5230c``) and ended in
SIGNOFF PASS with every own check passing, and ``make eco-signoff`` (run
28b) gave release 1.1's ECO final DEF (``022d0182...ef21``) and ended in
SIGNOFF PASS, frozen and record included. ``make grade-signoff
SIGNOFF_FLAGS=--record`` (run 28c) built the grade with run 27's final DEF
byte for byte (``4118aa23...5580910d``), ended in SIGNOFF PASS (29 passed;
not applicable: antenna, rebuilt, levels, faults, and record, because the
run wrote the grade's figures to ``runs/signoff.csv``), and every own check
passed with run 27's figures. The three runs took 45, 39 and 41 minutes,
the first beside a CI run. Their lines are in ``runs/signoff/``
(``run28_signoff.txt``, ``run28_rev2_signoff.txt``,
``run28_grade_signoff.txt``). ``signoff run signoff/emt_solver_1ghz.toml
--release`` on run 28c's build, with the figures it recorded, then ended in
SIGNOFF PASS with the release bars, 30 checks passed with lock, frozen and
record among them (``release_1ghz.txt``).

After run 28 the ECO stage's hold repair took its option from the tool
fragment (commit ``3ad9c3b``), which changed the stage's settings but not
what runs. The working build then rebuilt release 1.0 and the grade from the
floorplan on, with the same final DEFs (``ae59f282...a5230c`` and
``4118aa23...5580910d``), and release 1.1's ECO stages did not rerun. No
sign-off was run on that commit.


Worst paths
===========

The worst setup path into each stage of the three FMAs (the substitution
engine's and both lanes') and of the bypass, and the five worst port paths,
are listed below, from ``make grade-paths`` on run 27's final layout with
its sign-off run's parasitics at SS. The mix counts the cells of each data
path, its launching register included. The router's timer reads these paths
up to 0.6 ps below sign-off's.

=========================  ======  =====  ====  ====  ================================================
Stage or port              Slack   SLVT   LVT   RVT   Path
=========================  ======  =====  ====  ====  ================================================
issue (input register)     +93.2   0      0     15    ``u_step_seq/phase_refac`` to ``u_subst_fma/in_b``
operand                    +29.6   2      9     12    ``u_subst_fma/in_b`` to ``op_exp_base``
multiply tree              +38.7   0      1     16    lane 0 ``u_fma/op_a_man`` to ``mul_sum``
product add and alignment  +30.5   10     1     16    ``u_subst_fma/mul_sum`` to ``aln_product``
add                        +27.6   14     2     12    lane 1 ``u_fma/aln_addend`` to ``add_magnitude``
normalize and round        +32.8   5      6     12    lane 1 ``u_fma/add_magnitude`` to ``rnd_result``
bypass                     +452.5  0      0     9     ``u_subst_fma/rnd_result`` to ``in_b``
``lx_rx_valid``            +20.4   3      0     7     port to ``u_inject_unit/u_line/rx_value``
``lx_tx_ready``            +25.6   4      0     7     port to ``u_inject_unit/u_line/tx_count``
``lx_rx_ready``            +26.0   2      0     5     ``u_sync_core_rst/held`` to the port
``vout_data[11]``          +28.9   0      2     7     ``u_subst_engine/u_vout_queue/head`` to the port
``vout_data[26]``          +29.6   1      1     8     the same register to the port
=========================  ======  =====  ====  ====  ================================================

Slacks are in ps, and lane N stands for ``u_branch_unit/g_lane[N].u_lane``.
The ``lx_tx_ready`` decode, which used 451 ps at 1,111 ps in release 1.0,
now ends 25.6 ps inside its 370 ps share. Every FMA stage closes with at
least 27.6 ps, and the bypass, a multiplexer ahead of the input register,
has most of the cycle to spare. The worst paths of the grade are port paths
of the line exchange, as in release 1.0.

Mutant proofs
=============

Revision 2's sign-off draw counted ``rtl/step_seq.v:302``
(``step_state == S_BRANCH`` stuck at 1 in ``step_finish``) as a survivor,
and it survives the grade's draws too, since the RTL and testbench are the
same. ``make proofs`` now proves it equivalent by k-induction on a miter of
the original and the mutated step sequencer with the branch unit behind its
clock gate, and proves the five mutants of revision 2's changed lines that
were listed as equivalent on reasoning, on a miter of the step sequencer,
the injection unit and the mutated line unit. Every invariant that the
proofs need is proved in the same miter, not assumed. The proof of
``step_seq.v:302`` starts from the state after the first reset cycle: in
that cycle alone the mutant can advance the step counter, which has no
reset, so both designs leave reset with an arbitrary count. Each proof has
a negative twin that fails (a dropped reset, and for two of the line unit's
mutants a host free to take a line memory during line copy). On commit
``9dd37e0`` ``make proofs`` passed its eight proofs in 58 s and ``make
proofs-negative`` saw its ten twins fail in 125 s.

Not checked
===========

The density trial ran only to global routing and repair, and with other
thread counts than the flow's. Runs 25b and the density trial are not
reproduced by make. Setup and hold of the memories rest on their typical
views, as in release 1.0.
