..
   ===========================================================================
   r15_ring.rst : release 1.6, run 43
   ===========================================================================

============================================
Run 43: release 1.6, parked substitution rows
============================================

Release 1.6 changes the substitution engine so that plain steps of networks
whose factors end in seven or more long rows meet the 4,500-cycle limit, and
is laid out anew from release 1.5's scripts (specification, section 17).
Runs 43a to 43e are ``make ring-layout`` in the working build, each with
the RTL and settings named below, and run 43f is ``make ring-signoff`` on run
43e's build.

1. Cause
========

The engine's slot ring holds six slots and hands rows to them in order. In
the testbench's ``hubs`` network (a chain of 121 nodes, seven hub nodes tied
to node 4, 2,048 LU words) the seven hub rows hold 117 to 123 L words each
and come last in forward substitution. Six took the six slots as the chain's
rows ended, and row 127 got a slot only when one of them ended, then
accumulated alone at one word each turn of the ring, so the FMA issued in
one cycle of six for about 740 cycles. Every one of the 16 plain steps took
4,505 cycles, and the 13-hub network of the same kind 4,507.

2. Change
=========

The engine can park up to four rows in the solution fields of the two node
memories (specification, section 6.3). The testbench's budget test runs the
``hubs`` case after ``pairs`` in one run, so that the bench keeps twelve
runs, and checks every step against 4,500 and 9,000 cycles. The plain steps
of the networks of the budget cases are listed below, from ``make
ring-budget`` (the budget test on release 1.5's RTL and on release 1.6's, at
commit ``a4f77fc``).

=========  ========  =====================  =====================
Case       LU words  Release 1.5            Release 1.6
=========  ========  =====================  =====================
hubs       2,048     4,505, fails           3,999
hubs13     2,048     4,507, fails           4,262
mesh16x8   1,964     3,663                  3,620
mesh8x16   1,932     3,672                  3,599
mesh14x9   1,936     3,637                  3,604
mesh9x14   1,942     3,643                  3,640
mesh12x10  1,826     3,480                  3,461
mesh11x11  1,895     3,548                  3,533
=========  ========  =====================  =====================

Every step of a case took the same number of cycles. The stated workload
went from 3,943 to 3,936 cycles and its refactorizing step from 5,236 to
5,229. In the engine's unit harness, on hub networks of 6 to 24 hub nodes
tied as early as 2,048 words allow and their mirror images (long U rows),
the longest substitution fell from 3,417 to 3,274 cycles.

An independent review of the RTL change ran about 45,000 cases of the
engine alone, checking every voltage word, x and z in both node memories,
the write order, the read and write ports and the park list, with core
resets while rows were parked. It found no wrong value and no deadlock, and
two faults of timing. A flag that marks a held-back row stayed set when no
row was waiting any more, so that a stalled row could be parked early in the
next pass or step and a step's cycles depended on the step before: the fix
clears it with the wait (commit ``fe77178``), and runs 43e and 43f carry it.
Parking also costs some shapes cycles: over 2,000 band and 2,000 stated-like
factors the mean change was +9.5 and +3.4 cycles, the worst +104 and +81,
and the worst of all families +161 cycles (2,487 to 2,648) on a 109-node
symmetric factor whose last rows are long. The review's partial remedy, to
keep the oldest unfinished row out of parking, cut those to +68 and +52 but
made a random hub network worse, and was not taken.

3. Cell area
============

Release 1.5's limits hold a goal of 7,400 um2 of cells, which release 1.5
met at 7,374.7 um2. The change adds 48 registers and their logic, and the
layout runs below show how far the rest moved with it.

=====  ==================================  =========  ========  ========  =======  ========
Run    RTL and settings                    Area um2   Setup ps  Hold ps   Cells    Overflow
=====  ==================================  =========  ========  ========  =======  ========
37a    release 1.5                         7,374.7    +31.4     +8.2      49,927   13
43a    first change, 53 registers          7,438.0    +20.3     +8.3      49,965   3
43b    48 registers, few-cell setup        7,455.9    +38.9     +7.6      50,466   6
       repair on global routes
43c    as 43b, hold repairs before         7,452.2    +30.5     +6.0      50,423   1
       routing at 6 ps
43d    as 43b, delay cells for hold        7,402.5    +31.8     +7.2      50,385   1
43e    as 43d, held-back flag fix          7,349.2    +22.6     +8.5      49,808   41
=====  ==================================  =========  ========  ========  =======  ========

Slacks are the ECO stage's, at SS and FF on sign-off's extraction, and the
overflow is the last count before none. In run 43a the setup repair on
global routes met its target at every end but one, 0.9 ps under the slack
that it keeps in hand, and its finishing step then sized every cell
together: 1,847 resized, 891 of them up, and the final area rose 63 um2 over
release 1.5's. The repair is now kept to the cells of failing paths
(``FLOW_ROUTE_FEW_CELLS``); in runs 43b to 43e no end was under that slack
and the step made no change. Run 43b came out higher anyway: its tree and
hold repairs added 1,310 and 851 hold buffers. Run 43c lowered the margin of
the hold repairs before routing to the ECO stage's 6 ps and saved only 10
um2, since the route stage then added 948, so that setting was dropped. Run
43d freed the kit's delay cells for the hold repairs alone
(``FLOW_HOLD_DELAY_CELLS``): its 2,100 hold cells, 1,863 of them the
smallest delay cell, took 126.9 um2, where release 1.5's 2,235 hold buffers
took 184.7 um2, and detailed routing stayed clean. The cells of runs 37a,
43d and 43e are listed below by kind, as counts and um2.

=========================  ===============  ===============  ===============
Cells                      Run 37a          Run 43d          Run 43e
=========================  ===============  ===============  ===============
Scan flops                 9,146, 3,337.2   9,194, 3,354.1   9,194, 3,355.6
Logic                      36,374, 3,579.8  36,597, 3,611.8  36,396, 3,595.9
Hold buffers, delay cells  2,235, 184.7     2,100, 126.9     1,967, 119.4
Other buffers              1,249, 111.1     1,563, 139.5     1,348, 119.5
Clock cells                376, 93.1        384, 101.4       356, 90.2
Spares                     528, 61.6        528, 61.6        528, 61.6
Clock gates                19, 7.2          19, 7.2          19, 7.2
Total                      7,374.7          7,402.5          7,349.2
=========================  ===============  ===============  ===============

Run 43d still ended 2.5 um2 over the goal. Run 43e differs from it only by
the review's flag fix, a few gates, and its synthesis, placement and tree
came out 53 um2 smaller. Its global routing needed more extra iterations:
41 edges short by 43 tracks after the main pass, all cleared by the first
iteration, where runs 43c and 43d left 1 and release 1.5 13.

4. Run 43f
==========

``make ring-signoff SIGNOFF_FLAGS=--record`` on run 43e's build, at commit
``0278ff6``, rebuilt release 1.5's and release 1.3's layouts beside it, both
with their final DEFs as before (``5cccfae8...41ae59507`` and
``c0bf1413...16fc672b``), since the shared scripts gained the two settings
off by default. It ended in SIGNOFF PASS, 29 passed and the record check not
applicable since the run wrote the figures, in 18.0 minutes, and every own
check passed (``runs/signoff/run43_ring_signoff.txt``)::

   figures: bench_step_cycles=3936 bench_refactor_step_cycles=5229 bench_budget_step_cycles=3999
   bench_budget_refactor_step_cycles=5168 synth_cells=44064 die_area_um2=39312 core_area_um2=39312
   cell_area_um2=7349.2 wire_length_um=4.1871e+05 power_mw=27.835 period_ns=1 setup_slack_ns=0.025168
   hold_slack_ns=0.00844 timed_endpoints=48213 exceptions=13 excepted_endpoints=18902 max_delays_ns=11
   SIGNOFF PASS emt_solver_1ghz_ring: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.6's figures are listed below with release 1.5's (run 38f).

=============================  ===============  ===============
Figure                         Release 1.5      Release 1.6
=============================  ===============  ===============
Setup at SS, hold at FF        +25.1, +8.2 ps   +25.2, +8.4 ps
Cell area                      7,374.7 um2      7,349.2 um2
Power, whole workload          27.87 mW         27.83 mW
Drop, whole workload           0.62%, 0.60%     0.62%, 0.60%
Clock insertion at SS, FF      297.9, 197.7 ps  281.7, 195.4 ps
Clock skew at SS, FF           77.6, 46.5 ps    39.9, 33.1 ps
Port registers from the mean   23.7, 11.3 ps    16.3, 9.1 ps
Memory pins from the mean      48.5, 34.2 ps    23.1, 19.9 ps
SLVT, RVT                      1.8%, 96.6%      1.6%, 96.5%
Leakage at TT, cells           37.87 -> 25.72   30.85 -> 24.20
                               uW               uW
Routed cells                   49,927           49,808
Synthesized cells              44,004           44,064
Mutants caught                 29/30, 19/20     29/30, 18/20
Scan chains, longest           8, 1,301         8, 1,308
=============================  ===============  ===============

The three mutants that sign-off's draw leaves (``refac_chain.v:77``,
``refac_colq.v:95`` and ``step_seq.v:308``, release 1.0's line 302) are
the ones that ``make proofs`` proves equivalent for earlier releases, and
none lies in the substitution engine. The ECO stage added no hold buffer.

5. Run 44
=========

Run 44a is ``make ring-signoff`` in a fresh clone of commit ``ff38233``
with an empty build folder and ``HOME`` and a cleared environment. It
rebuilt release 1.0's floorplan, release 1.6 and release 1.5, with final
DEFs of ``6bf04212...3951baf90`` (run 43e's) and ``5cccfae8...41ae59507``
(release 1.5's), and the whole sign-off ended in SIGNOFF PASS with 30
passed, the record check comparing run 43f's figures, in 32.7 minutes with
the layouts. Every own check passed up to the spare table, which stopped
because the target had no rule for release 1.3's final DEF in a clone
where it was not built. Commit ``74342d0`` gave ``make ring-signoff`` that
prerequisite, and run 44b, ``make lp-layout`` and ``make ring-checks`` in
the same clone, rebuilt release 1.3's final DEF as released
(``c0bf1413...16fc672b``) and passed the spare table and every other own
check (``runs/signoff/run44_ring_signoff.txt``). Run 44c, the release run
``signoff run signoff/emt_solver_1ghz_ring.toml --release`` on that build,
ended in SIGNOFF PASS with 30 passed, lock, frozen, goals and record among
them, in 23.1 minutes (``runs/signoff/release_ring.txt``).

6. Not checked
==============

The cell area moves by tens of um2 between layouts whose netlists differ by
a few gates, as runs 43d and 43e show, so 7,349.2 um2 is one draw and not a
bound. The hub networks of the unit harness were run on the engine alone;
the testbench runs the ``hubs`` case and ``make ring-budget`` the other seven
networks. The band and stated-like regressions rest on the review's runs of
the engine alone.
