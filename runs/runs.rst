..
   ===========================================================================
   runs.rst : table of layout runs
   ===========================================================================

===========
Layout runs
===========

Every layout run of the design is listed below, newest last. Slacks are in
ps at the slow corner (setup) and the fast corner (hold), from a fresh read
of the saved database with estimated parasitics unless the stage says
routed. Area is the placed standard-cell count without taps. Runs 1 to 10
used the trial RTL snapshots of the first day; the record of each run that
decided something is named in the last column.

=====  ==========  =========  ========  =======  ========  ========  =====  ======  ========================
Run    Stage       Rows       WNS       TNS      Hold      Overflow  DRC    Cells   Record
=====  ==========  =========  ========  =======  ========  ========  =====  ======  ========================
0      place       868        n/a       n/a      n/a       n/a       n/a    2,966   stand-in netlist, scripts only
1      place       868        -12.0     0        +1.5      0.099     n/a    40,948  ``r01_outline.rst``
2      place       890        +16.4     0        -1.9      n/a       n/a    41,241  ``r01_outline.rst``
3      place       868        -6.3      -6.3     -0.7      n/a       n/a    42,268
5      place       868        -10.4     -14.4    -0.2      n/a       n/a    43,881
6      place       868        -26.4     -110.7   -4.1      n/a       n/a    43,881
7      place       890        -68.2     -163.7   -4.0      n/a       n/a    43,881  ``r02_placed_repair.rst``
8      place       890        +51.3     0        -4.8      0.100     n/a    46,499  ``r02_placed_repair.rst``
9      place       890        +51.3     0        -4.8      0.100     n/a    46,499  repeat of run 8
10a    cts         890        +0.3      0        +5.1      n/a       n/a    n/a     ``r03_memory_clock.rst``
10b    cts         890        +22.1     0        +5.1      n/a       n/a    n/a     ``r03_memory_clock.rst``
11     route       890        +36.7     0        +10.1     1 edge    11     n/a     ``r05_routing.rst``
12     groute      890        n/a       n/a      n/a       2 edges   n/a    n/a     ``r05_routing.rst``
13     GDS         890        +38.7     0        +8.9      0         0      49,607  ``r04_first_signoff.rst``
14     route       890        +32.8     0        +10.0     0         255    n/a     ``r05_routing.rst``
15     GDS         890        +40.7     0        +3.8      0         0      49,155  ``r05_routing.rst``
16     GDS         890        +40.7     0        +3.8      0         0      49,155  rebuild of run 15, same DEF
17     final mix   890        +31.0     0        +3.8      0         0      49,155  ``r06_final_mix.rst``
18a    place       910        +38.7     0        +0.5      n/a       n/a    46,752  ``r07_outline_trunk.rst``
18b    place       910        +65.0     0        +3.9      n/a       n/a    46,655  ``r07_outline_trunk.rst``
18c    finish      910        +46.8     0        +9.1      2 edges   0      n/a     ``r07_outline_trunk.rst``
18d    finish      910        +47.4     0        +9.9      1 edge    0      n/a     ``r07_outline_trunk.rst``
19     final mix   910        +26.4     0        +9.8      1 edge    0      49,003  ``r08_clean_signoff.rst``
20     clean GDS   910        +26.4     0        +9.8      1 edge    0      49,003  ``r08_clean_signoff.rst``
21     clean GDS   910        +26.4     0        +9.8      n/a       0      49,003  ``r09_eco_rev2.rst``
22a    ECO         910        +26.3     0        +9.1      n/a       0      49,054  ``r09_eco_rev2.rst``
22b    ECO         910        +26.3     0        +9.0      n/a       0      49,045  ``r09_eco_rev2.rst``
23     clean ECO   910        +26.3     0        +9.0      n/a       0      49,045  ``r09_eco_rev2.rst``
24     finish      910        +19.0     0        +8.2      4 edges   0      n/a     ``r10_grade_1ghz.rst``
25a    ECO         910        +19.0     0        +14.5     n/a       0      n/a     ``r10_grade_1ghz.rst``
25b    ECO         910        +19.0     0        +12.0     n/a       0      n/a     ``r10_grade_1ghz.rst``
26     final mix   910        +21.7     0        +10.1     4 edges   0      49,219  ``r10_grade_1ghz.rst``
27     final mix   910        +21.0     0        +11.0     1 edge    0      48,812  ``r10_grade_1ghz.rst``
28a    clean GDS   910        +26.4     0        +9.8      1 edge    0      49,003  ``r10_grade_1ghz.rst``
28b    clean ECO   910        +26.3     0        +9.0      n/a       0      49,045  ``r10_grade_1ghz.rst``
28c    clean GDS   910        +21.0     0        +11.0     1 edge    0      48,812  ``r10_grade_1ghz.rst``
29     final mix   910        +25.1     0        +10.9     7 edges   0      n/a     ``r11_lp_1ghz.rst``
30     final mix   910        +26.5     0        +7.2      2 edges   0      49,407  ``r11_lp_1ghz.rst``
31     final mix   910        +26.5     0        +7.1      2 edges   0      49,561  ``r11_lp_1ghz.rst``
32     final mix   910        +26.5     0        +11.1     2 edges   0      51,259  ``r11_lp_1ghz.rst``
33a    clean GDS   910        +26.4     0        +9.8      1 edge    0      49,003  ``r11_lp_1ghz.rst``
33b    clean ECO   910        +26.3     0        +9.0      n/a       0      49,045  ``r11_lp_1ghz.rst``
33c    clean GDS   910        +21.0     0        +11.0     1 edge    0      48,812  ``r11_lp_1ghz.rst``
33d    clean GDS   910        +26.5     0        +11.1     2 edges   0      51,259  ``r11_lp_1ghz.rst``
34h    final mix   910        +17.0     0        +12.1     2 edges   0      49,409  ``r12_hold_reference.rst``
34i    final mix   910        +26.5     0        +11.1     2 edges   0      51,259  ``r12_hold_reference.rst``
35a    ECO route   910        -52.6     -52.6    +18.3     n/a       0      51,259  ``r13_rev3_eco.rst``
35b    ECO route   910        +26.5     0        +11.1     n/a       0      51,259  ``r13_rev3_eco.rst``
36a    clean GDS   910        +26.4     0        +9.8      1 edge    0      49,003  ``r13_rev3_eco.rst``
36b    clean ECO   910        +26.3     0        +9.0      n/a       0      49,045  ``r13_rev3_eco.rst``
36c    clean GDS   910        +21.0     0        +11.0     1 edge    0      48,812  ``r13_rev3_eco.rst``
36d    clean GDS   910        +26.5     0        +11.1     2 edges   0      51,259  ``r13_rev3_eco.rst``
36e    clean ECO   910        +26.5     0        +11.1     n/a       0      51,259  ``r13_rev3_eco.rst``
37a    final mix   910        +25.1     0        +8.2      13 edges  0      49,927  ``r14_respin.rst``
37b    global rt.  910        +54.5     0        +10.0     3 edges   n/a    49,745  ``r14_respin.rst``
38a    clean GDS   910        +26.4     0        +9.8      1 edge    0      49,003  ``r14_respin.rst``
38b    clean ECO   910        +26.3     0        +9.0      n/a       0      49,045  ``r14_respin.rst``
38c    clean GDS   910        +21.0     0        +11.0     1 edge    0      48,812  ``r14_respin.rst``
38d    clean GDS   910        +26.5     0        +11.1     2 edges   0      51,259  ``r14_respin.rst``
38e    clean ECO   910        +26.5     0        +11.1     n/a       0      51,259  ``r14_respin.rst``
38f    clean GDS   910        +25.1     0        +8.2      13 edges  0      49,927  ``r14_respin.rst``
40a    global rt.  910        +15.3     0        +10.0     5 edges   n/a    49,872  ``r14_respin.rst``
41a    clean GDS   910        +26.4     0        +9.8      1 edge    0      49,003  ``r14_respin.rst``
41b    clean ECO   910        +26.3     0        +9.0      n/a       0      49,045  ``r14_respin.rst``
41c    clean GDS   910        +21.0     0        +11.0     1 edge    0      48,812  ``r14_respin.rst``
41d    clean GDS   910        +26.5     0        +11.1     2 edges   0      51,259  ``r14_respin.rst``
41e    clean ECO   910        +26.5     0        +11.1     n/a       0      51,259  ``r14_respin.rst``
41f    clean GDS   910        +25.1     0        +8.2      13 edges  0      49,927  ``r14_respin.rst``
42a    final mix   910        +25.1     0        +8.2      13 edges  0      49,927  ``r14_respin.rst``
42b    final mix   910        +25.1     0        +8.2      13 edges  0      49,927  ``r14_respin.rst``
43a    final mix   910        +20.3     0        +8.3      3 edges   0      49,965  ``r15_ring.rst``
43b    final mix   910        +38.9     0        +7.6      6 edges   0      50,466  ``r15_ring.rst``
43c    final mix   910        +30.5     0        +6.0      1 edge    0      50,423  ``r15_ring.rst``
43d    final mix   910        +31.8     0        +7.2      1 edge    0      50,385  ``r15_ring.rst``
43e    final mix   910        +22.6     0        +8.5      41 edges  0      49,808  ``r15_ring.rst``
43f    final mix   910        +25.2     0        +8.4      41 edges  0      49,808  ``r15_ring.rst``
44a    clean GDS   910        +25.2     0        +8.4      41 edges  0      49,808  ``r15_ring.rst``
44c    release     910        +25.2     0        +8.4      41 edges  0      49,808  ``r15_ring.rst``
=====  ==========  =========  ========  =======  ========  ========  =====  ======  ========================

The cell column of runs 1 to 7 counts the synthesized netlist; runs 8 and 9
count placed cells without taps, and runs 13 to 17 the routed standard cells
without taps and fill (hold buffers and port buffers included). Slacks of
runs 13, 15, 16, 19 and 20 are sign-off's, with hold over both modes. Run 20
is the clean build of run 19's scripts from a fresh clone, with the same
final DEF. The overflow is global placement's final overflow until
a run reaches global routing. Run 4 checked the equivalence proof and the
negative tests of the flow, and changed no figure.

Runs 21 to 23 are revision 2's. Run 21 rebuilt release 1.0 from an empty
build folder with the same final DEF as run 20. Runs 22a, 22b and 23 are the
ECO of revision 2 on that database, whose stages place only new cells and
route only the touched nets, so no overflow is reported. Their slacks are
sign-off's (run 22a from a run of the layout checks alone), and their cell
column counts the routed standard cells without taps and fill.

Runs 24 to 27 and 28c are the 1.0 GHz grade's, at a ``clk`` period of
1,000 ps in ``build/grade``. Runs 24, 25a and 25b report the router's own
extraction, and run 25b ran in a scratch folder. The other runs of the grade
give sign-off's slacks, and their cell column counts the routed standard
cells without taps and fill. The overflow of the grade's runs, as of release
1.0's, is the last count of over-capacity edges that global routing reported
before it found none.

Run 28 rebuilt release 1.0 (28a), release 1.1 (28b) and the grade (28c)
from one fresh clone with an empty build folder, each with the final DEF of
the run it repeats (20, 23 and 27).

Runs 29 to 32 are release 1.3's, the grade with gated memory clocks and
spare cells (``r11_lp_1ghz.rst``). Run 29 ran in a scratch folder with the
gates alone and no spares. Runs 30 to 32 are ``make lp-layout`` in
``build/lp``, with ECO hold margins of 12, 15 and 20 ps. Their slacks are
sign-off's, from runs of its timing checks alone (run 29 with a scratch copy
of the configuration pointed at its folder), and their cell column counts
the routed standard cells without taps and fill, spares included.

Run 33 rebuilt release 1.0 (33a), release 1.1 (33b), the grade (33c) and
release 1.3 (33d) from one fresh clone with an empty build folder, each with
the final DEF of the run it repeats (20, 23, 27 and 32), and each ended its
whole sign-off in SIGNOFF PASS.

Runs 34h and 34i are ``make lp-layout`` in build folders of their own, at
4 router threads (``r12_hold_reference.rst``). Run 34h counts release
1.3's input delays from each corner's mean arrival on the ECO stage's
extraction (``FLOW_HOLD_PORT_REFERENCE=1``) and repairs hold at 12 ps. No
sign-off ran on it, so its slacks are the router's on its own extraction
after Vt recovery. Run 34i has the setting off and gave run 33d's final
DEF, so its figures are run 33d's.

Runs 35a and 35b are revision 3's ECO on release 1.3's final database
(``r13_rev3_eco.rst``). Run 35a's slacks are the router's on its own
extraction, as its delta was replaced before sign-off read it. Run 35b's are
sign-off's, from its checks run in parts (run 35c), and its cell column
counts the same cells as release 1.3's, since the ECO adds none. Global
routing of an ECO is incremental and reports no overflow of its own.

Run 36 rebuilt release 1.0 (36a), release 1.1 (36b), the grade (36c) and
release 1.3 (36d) from one fresh clone with an empty build folder, each with
the final DEF of the run it repeats (20, 23, 27 and 32), and each ended its
whole sign-off in SIGNOFF PASS, before revision 3 (36e) was signed off in
the same clone with run 35b's ECO final DEF.

Runs 37a and 37b are release 1.5's (``r14_respin.rst``). Run 37a is ``make
respin-layout`` in the working build; its slacks are sign-off's, from a run
of its timing, clock and placement checks, and its cell column counts the
routed standard cells without taps and fill, spares included. Run 37b is
the same build with a placement density of 0.58 in a scratch folder, taken
as far as the route stage's repair on global routes, whose estimated slacks
it gives.

Run 38 rebuilt release 1.0 (38a), release 1.1 (38b), the grade (38c),
release 1.3 (38d) and release 1.4 (38e) from one fresh clone with an empty
build folder, each with its released final DEF, and each ended its whole
sign-off in SIGNOFF PASS, before release 1.5 (38f) was signed off in the
same clone with run 37a's final DEF. A first try of 38a at the clone's
first commit failed sign-off's lock check alone, because release 1.5's
locked limits were committed after it; the clone was pulled and 38a run
again. The first try's script went on to release 1.1's sign-off beside the
second try of 38a, and that sign-off was stopped after 15 minutes, so that
one whole sign-off ran at a time; 38b is its next, whole run.

Run 39 was to repeat run 38 in a new fresh clone, with the release run of
release 1.5 at its end, since run 38's release run was not seen to end: the
machine was replaced while it ran. Run 39 was itself cut off during release
1.4's sign-off (39e) when the machine was replaced again, and its clone,
build and logs were lost with it. Its first three sign-offs had ended in
SIGNOFF PASS and the fourth, release 1.3's, with exit status 0, each with
its released final DEF, but no line of them is kept, and the runs table does
not list them.

Run 40a is run 37a's build in a scratch clone with a padding of one site on
each side of every cell during global placement, taken as far as the route
stage's repair on global routes, whose estimated slacks it gives; its cell
column counts the standard cells without taps and fill after that repair.

Run 41 repeated run 38 in a new fresh clone of commit ``3473d28`` with an
empty build folder and ``HOME`` and a cleared environment: releases 1.0
(41a), 1.1 (41b), 1.2 (41c), 1.3 (41d) and 1.4 (41e) each with its released
final DEF, release 1.5 (41f) with run 37a's, and then the release run of
release 1.5 (41g) on that build. Every final DEF had run 38's sha256 and
every sign-off's figures line equalled run 38's
(``runs/signoff/run41_*.txt``), so its rows repeat run 38's.

Run 42a is ``make respin-layout`` at commit ``89e69e7`` in an empty build
folder on a new machine, and run 42b the same build after the comment of
``flow/port_reference.tcl`` was corrected at ``e547d12``, which ran the ECO
stage and Vt recovery again. Both gave run 37a's final DEF byte for byte,
so their rows repeat run 37a's, and run 42c, ``make respin-signoff`` on run
42b's build, ended in SIGNOFF PASS (``r14_respin.rst``, section 7).

Runs 43a to 43e are ``make ring-layout`` of release 1.6 in the working
build, each with the RTL and settings of ``r15_ring.rst``, section 3, and
their slacks are the ECO stage's reading on sign-off's extraction, not
sign-off's. Run 43f is ``make ring-signoff`` on run 43e's build, whose
slacks are sign-off's. Run 44a is ``make ring-signoff`` in a fresh clone of
commit ``ff38233`` with an empty build folder and ``HOME``. It gave run
43e's final DEF and run 43f's figures and stopped at the spare table, whose
rule for release 1.3's final DEF was missing; run 44b, ``make lp-layout``
and ``make ring-checks`` in the same clone after commit ``74342d0``, passed
the rest (``runs/signoff/run44_ring_signoff.txt``). Run 44c is the release
run of release 1.6 on that build, ``signoff run
signoff/emt_solver_1ghz_ring.toml --release``, which ended in SIGNOFF PASS
(``runs/signoff/release_ring.txt``).

