..
   ===========================================================================
   r14_respin.rst : release 1.5, runs 37 to 40
   ===========================================================================

==================================================
Runs 37 to 41: release 1.5, base respin of rev. 3
==================================================

Release 1.5 lays revision 3's RTL out anew in release 1.3's footprint with
release 1.3's scripts and settings, except that the ECO stage and the Vt
recovery time the design as sign-off does (specification, section 16). Run
37a is ``make respin-layout`` in the working build, run 37b a trial of the
placement density up to global routing, and run 38 the clean clone in which
releases 1.0 to 1.4 were signed off again before release 1.5 (38f). Run 39,
a repeat of run 38 in a new clean clone, was cut off and lost, run 40a is a
trial of cell padding up to global routing, and run 41 repeated run 38 in a
new clean clone and ended with the release run.

1. Correlation
==============

Release 1.3's ECO stage read the ``scan_in[2]`` hold path 12.0 ps above
sign-off. Two causes lay in the flow. The port reference register was chosen
on a tree timed without wires, one register for both corners (9.4 ps of the
12.0, ``r12_hold_reference.rst``). The router's own extraction gives the
clock trunk about a third of sign-off's resistance. The second cause turned
out to be the extractor itself: with the kit's via resistance set on the cut
layers, the router still wrote 609.5 ohm and 33.7 fF for ``clk_trunk4657``,
where sign-off's SPEF has 2,330.1 ohm and 18.5 fF (the router's extraction
log excerpt in ``tools/logs/``). ``flow/extract.tcl`` runs the open
extractor on the stage's DEF instead, and on release 1.3's final DEF its
SPEF equals sign-off's byte for byte but for the date line.

The residual of every hold end that release 1.3's sign-off read under
30 ps at FF is listed below for both modes together, in ps, from ``make
respin-residual`` on release 1.3's final database and ``make
respin-residual-final`` on release 1.5's. A positive residual is a router
that reads more slack than sign-off.

=================================  ======  ======  ========  ========  ======  ========
Timing                             Ends    Mean    Mean abs  Highest   Lowest  Over 2
=================================  ======  ======  ========  ========  ======  ========
Release 1.3, as its ECO stage      14,453  +0.82   0.97      +12.00    -4.60   827
Release 1.3, as release 1.5's      14,453  -0.00   0.02      +0.72     -8.32   0
Release 1.5's final layout         16,890  +0.00   0.02      +0.69     -7.13   0
=================================  ======  ======  ========  ========  ======  ========

The six ends read low on release 1.3 are ``rx_end[3]``, ``sw_sampled[17]``
and ``u_lu_mem/u_macro/addr_in[3]`` in each mode. Timed in OpenROAD on the
same SPEF, their clock paths and clock reconvergence credit equal the
router's within 0.1 ps, and the gap lies in one complex gate each::

   router     12.50  215.19 ^ _48011_/Y (OA331x1_ASAP7_75t_SL)
   sign-off   18.17  220.81 ^ _48011_/Y (OA331x1_ASAP7_75t_SL)
   router     13.05  189.82 v _56973_/Y (AO32x1_ASAP7_75t_R)
   sign-off   26.31  197.73 v _56973_/Y (AO32x1_ASAP7_75t_R)

The router takes the early delay of these cells from another of their
input-state arcs, which only lowers its hold reading.

The wire values that the stages before routing use were fitted to the same
extraction of release 1.3's routed database (``respin/wire_rc.py``,
specification, section 16.4). The fit leaves 0.1% of the resistance
unexplained. The per-layer figures are listed below, in ohm/um and fF/um
for the metals and in ohm a cut for the vias
(``runs/signoff/run37_residual.txt``).

=====  =============  ===============  ===============
Layer  Kit's R, C     Signal nets      Clock nets
=====  =============  ===============  ===============
M2     46.23, 0.185   29.73, 0.167     29.72, 0.159
M3     36.33, 0.154   31.29, 0.166     31.31, 0.118
M4     20.31, 0.189   18.02, 0.148     18.02, 0.145
M5     19.30, 0.172   18.99, 0.148     18.95, 0.131
M6     11.86, 0.176   11.88, 0.124     11.86, 0.135
M7     12.53, 0.147   12.51, 0.172     12.51, 0.136
V1-V3  17.20          17.61 to 17.74   17.65 to 17.76
V4-V5  11.80          12.21, 12.25     12.23, 12.25
V6     8.20           8.57             8.45
=====  =============  ===============  ===============

Clock nets carry 53.1 ohm/um with their vias, against the 15.6 ohm/um that
the M5 and M6 estimate gave, and signal nets 43.8 ohm/um against the kit's
32.3.

2. Margin
=========

The chip's flat timing reads a block's hold 4 to 6 ps worse than the block
alone, so the block keeps +5 ps of sign-off hold at FF. The highest residual
is 0.72 ps, and the ECO stage's margin is 5 ps plus that, rounded up: 6 ps.
The Vt recovery keeps 6 ps as its floor. The specification's 10 ps hold
uncertainty is already in the constraints and stays there.

3. Run 37a
==========

Run 37a built release 1.5 from synthesis to the GDS in 13 minutes at 8
router threads. Placement reached 54.4% utilization with the spares, as
release 1.3's 54.3%. The measured clock estimate made the tree builder use
395 clock cells where release 1.3's had 347, and the insertion at SS rose
from 242 ps to 249 ps on the registers' mean. The repairs before routing, at
their unchanged 10 ps margin on the estimates, added 2,235 hold buffers
against release 1.3's 1,748. The ECO stage then read hold at FF at +8.2 ps
on sign-off's extraction, above its 6 ps margin, and added none::

   port reference: clk      ff        mean  172.26 ps, u_refactor_seq/chain[1].u_chain/pivot_reg[10]$_DFFE_PP_/CLK at  172.25 ps
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added, 0 nets routed anew

The hold buffers of the ECO stage by class are listed below
(``make respin-hold-classes``).

====================  ===========  ===========
Class                 Release 1.3  Release 1.5
====================  ===========  ===========
Scan, internal        1,799        0
Functional, port      43           0
Functional, internal  43           0
Scan, port            1            0
Total                 1,886        0
====================  ===========  ===========

The Vt recovery swapped 4,539 of 5,675 candidates and ended with SLVT at
1.8% and RVT at 96.6% of 49,927 cells, and the router's setup at SS at
+25.0 ps, its margin. Sign-off's timing, placement and clock checks on run
37a's final layout read setup at SS +25.1 ps
(``u_inject_unit/u_line/tx_entry1[30]`` from ``lx_tx_ready``, with FMA
stages of both lanes within 0.3 ps of it), hold at FF +8.2 ps in both modes
(the scan link into ``u_subst_engine/ring_ending[4]``), port registers
25.0 ps from the mean and 7,374.7 um2 of cell area.

4. Overflow
===========

Global routing of release 1.3 ended its main pass with 51 edges over
capacity, and its extra iterations reported 8 and then 2 before none, which
the runs table records as 2 edges. Release 1.5's main pass ended with 13
single-track overflows spread over the logic between the west memories and
the LU strip (x from 37 to 69 um, y from 22 to 209 um), five of them on
vertical edges near x = 54.4 um, and its first extra iteration cleared them
all. The tightest spot is now (51.3, 141.4) um at 104% of what detailed
routing can fill, against release 1.3's 103% at (51.3, 63.8) um, and
release 1.3's spot at (50.7, 64.4) um holds none of the 13 edges
(``respin/congestion.tcl``, run on each tree database with the route
stage's reserves and no extra iteration).

The edges are scattered rather than at one spot, so a local placement fix
had no single place to act. Run 37b lowered the placer's target density
from 0.60 to 0.58 over the whole die. Its main pass ended with 28 edges,
and its extra iterations reported 3 before none. Neither run reaches
release 1.3's 2 edges by the count that the runs table records, although
both leave fewer edges after the main pass. Run 37b was not taken further,
and release 1.5 keeps release 1.3's density.

Run 40a, in a scratch clone of commit ``4f11ebe``, gave every cell a padding
of one site on each side during the two global placements of
``flow/place.tcl`` and none afterwards, so that detailed placement, the
spare groups and later stages see the cells as before. The padding spreads
the pins of the dense logic without lowering the placer's target density.
Its main pass ended with 5 single-track overflows on M3, all in one spot at
x from 54.2 to 55.9 um and y from 45.0 to 48.5 um, beside the vertical edges
near x = 54.4 um that held five of run 37a's 13, and the first extra
iteration cleared them. The tightest spot fell to 92% at (54.7, 38.8) um,
but the global wire length rose from 508,401 um to 549,705 um and the route
stage's repair on global routes left 7,423.0 um2 of cells against run 37a's
7,374.7 um2, above the 7,400 um2 goal; its estimated setup at SS was
+15.3 ps against run 37a's +16.4 ps, and it counted 49,872 cells. The
padding was judged at global routing alone and not kept. After these three
attempts the item stays open in ``signoff/pending`` (``respin-overflow``);
the single spot of run 40a is where a local fix would act next.

5. Run 38
=========

Run 38 cloned the repository afresh beside the lock folder, with an empty
``build/`` and ``HOME``. ``make signoff``, ``eco-signoff``,
``grade-signoff``, ``lp-signoff`` and ``rev3-signoff`` ran one after
another (38a to 38e), with the grade's, release 1.3's and release 1.5's
layouts built beside the first sign-offs, and each release's final DEF
came out as released, and each ended its whole sign-off in SIGNOFF PASS
with every own check passing. ``make respin-signoff
SIGNOFF_FLAGS=--record`` (38f) then rebuilt none of them and ended in
SIGNOFF PASS (29 passed; not applicable: antenna, rebuilt, levels, faults,
record) with run 37a's final DEF, sha256 ``5cccfae8...41ae59507``, and its
own checks passed. The targets took 38.5, 34.6, 32.2, 34.2, 37.0 and
31.6 minutes (``runs/signoff/run38_*.txt``). In the same clone, ``make
respin-residual`` against run 38d's timing repeated the working build's
residual to the hundredth of a ps (``runs/signoff/run38_respin_checks.txt``).

Release 1.5 against release 1.3 is listed below, from runs 38d and 38f.

===============================  ===============  ===============
Figure                           Release 1.3      Release 1.5
===============================  ===============  ===============
Cell area                        7,482.7 um2      7,374.7 um2
Placed cells                     47,478           47,437
Routed cells                     51,259           49,927
Hold buffers before routing      1,748            2,235
Hold buffers of the ECO stage    1,886            0
Setup at SS, sign-off            +26.5 ps         +25.1 ps
Hold at FF, sign-off             +11.1 ps         +8.2 ps
Power, whole workload            27.89 mW         27.87 mW
===============================  ===============  ===============

The worst setup path of release 1.5 runs from ``lx_tx_ready`` into
``u_inject_unit/u_line/tx_entry1[30]`` at +25.1 ps, with the FMA stages of
both lanes and of the substitution engine within 0.3 ps of it
(``mul_sum[26]`` from ``op_booth_neg[9]`` in lane 0 and
``add_magnitude[36]`` of ``u_subst_fma``). The Vt recovery swaps a cell
only while its paths keep 25 ps, so many paths end near that figure.
The worst hold path is the scan link from ``u_subst_fma/rnd_tag[9]`` into
``u_subst_engine/ring_ending[4]/SI`` at +8.2 ps at FF in both modes, and
the worst at SS is the scan link into ``u_step_seq/data_r[23]/SI`` at
+23.2 ps.

6. Run 41 and the release run
=============================

Run 38's release run was started on run 38f's build, and the machine was
replaced before it ended, with the clone and its build, so its result was
not seen. Run 39 repeated the chain in a new clone and was cut off the same
way during release 1.4's sign-off (39e); its logs were lost, and it is not
counted. Run 41 cloned commit ``3473d28`` afresh beside the lock folder,
with an empty ``build/`` and ``HOME`` and a cleared environment, and ran
``make signoff``, ``eco-signoff``, ``grade-signoff``, ``lp-signoff``,
``rev3-signoff`` and ``respin-signoff`` one after another (41a to 41f), with
release 1.3's and release 1.5's layouts built beside 41a and release 1.4's
ECO layout beside 41c. Every final DEF came out as before: release 1.0
``ae59f282...ba5230c``, 1.1 ``022d0182...8eef21``, 1.2
``4118aa23...5580910d``, 1.3 ``c0bf1413...16fc672b``, 1.4
``6d2b913d...14a6f02`` and 1.5 ``5cccfae8...41ae59507``. Each sign-off ended
in SIGNOFF PASS with every own check passing; 41f, run without
``--record``, passed 30 checks with the record check comparing run 38f's
figures. The targets took 26.8, 24.4, 28.1, 20.8, 23.5 and 21.8 minutes
(``runs/signoff/run41_*.txt``). Beside 41e, ``make respin-residual`` and
its negative, ``respin-wire-rc`` and ``respin-reference-negative`` repeated
run 38's lines, and beside 41g ``make respin-residual-final`` read release
1.5's final layout at most 0.69 ps above sign-off
(``runs/signoff/run41_respin_checks.txt``).

Run 41g, ``signoff run signoff/emt_solver_1ghz_respin.toml --release`` on
run 41f's build, ended in SIGNOFF PASS after 20.8 minutes: 30 passed, with
lock, frozen, goals and record among them
(``runs/signoff/release_respin.txt``).

7. Run 42: the port reference's comment
=======================================

``flow/port_reference.tcl`` reads back the ``set_input_delay`` lines of
each mode, moves them to the register at each corner's mean arrival and
checks them. Every ``set_output_delay`` keeps the register that the
constraints' helper picked when the constraints were read, on the tree
without wires and for both corners. The script's header comment and the
documents said that the ECO stage and Vt recovery move every port delay.
The comment was corrected at ``e547d12``, and since the script is a content
input of those two stages, they had to run again.

Run 42a is ``make respin-layout`` at ``89e69e7`` in an empty build folder on
a new machine, with the router at 8 threads and Vt recovery at 4 (5.4
minutes). Run 42b is the same command in the same build after the edit. It
ran the ECO stage and Vt recovery and no other stage (3.2 minutes), and
every output came out as before, as listed below (sha256, first and last
digits).

=============  =======================  =======================
File           Run 42a                  Run 42b
=============  =======================  =======================
``eco.odb``    ``ec05f57b...c6ed698c``  ``ec05f57b...c6ed698c``
``vt.odb``     ``898a2074...951a949b``  ``898a2074...951a949b``
``final.def``  ``5cccfae8...1ae59507``  ``5cccfae8...1ae59507``
``final.v``    ``8aeba935...388a009f``  ``8aeba935...388a009f``
``final.gds``  ``1290c853...584e955a``  ``1290c853...584e955a``
=============  =======================  =======================

The final DEF is run 37a's, so release 1.5's database stands. Run 42c,
``make respin-signoff`` on run 42b's build at ``e547d12``, ended in SIGNOFF
PASS with 30 passed and a figures line equal to run 41f's, after 19.1
minutes that include release 1.3's layout for the frozen check
(``runs/signoff/run42_respin_signoff.txt``). Its exit status was not kept,
and ``make respin-checks`` run after it on the same build exited 0. The
ECO stage's log in run 42b reads:

.. code-block:: text

   port reference: clk      ss        mean  248.87 ps, u_refactor_seq/stored_rows[0]$_DFFE_PP_/CLK at  248.87 ps
   port reference: clk      ff        mean  172.26 ps, u_refactor_seq/chain[1].u_chain/pivot_reg[10]$_DFFE_PP_/CLK at  172.25 ps
   port reference: cfg_clk  ss        mean   67.33 ps, u_reg_port/reg_rdata[25]$_DFFE_PP_/CLK at   67.34 ps
   port reference: cfg_clk  ff        mean   41.20 ps, u_reg_port/cross_addr[2]$_DFFE_PP_/CLK at   41.20 ps
   port reference: func, 418 port delays moved
   port reference: shift, 422 port delays moved

The script's message counts the input delays that it moved. The moved
constraints that it writes hold those 418 and 422 input delays on the four
registers above, and 352 output delays in each mode on
``u_subst_fma/aln_product[17]`` for ``clk`` and ``u_reg_port/ack_r`` for
``cfg_clk``. A probe of run 42b's Vt-recovered database on the extraction
that Vt recovery read puts those two registers' arrivals, midway between
early and late, below each corner's mean as listed below, in ps. The probe
is a scratch script and is not kept.

=====================================  =======  =======
Register                               SS       FF
=====================================  =======  =======
``u_subst_fma/aln_product[17]``        -7.8     -5.9
``u_reg_port/ack_r``                   -0.3     -0.3
=====================================  =======  =======

An earlier reference moves an output's required time earlier by the same
amount, so in the ECO stage and Vt recovery the router reads the ``clk``
outputs' setup up to 7.8 ps below sign-off's and their hold up to 5.9 ps
above it. Sign-off counts every port delay from its own mean register and
passes.

8. Not checked
==============

The router's reading of the six low ends was compared with OpenROAD's on
two of them (``rx_end[3]`` and ``addr_in[3]``). The per-layer capacitance
fit leaves 14% of the signal nets' capacitance unexplained, since it
follows the neighbours, and the estimates use routed length, not the
Steiner length that placement sees. Runs 37b and 40a were judged at global
routing alone.

The comments in ``flow/flow.mk``, ``flow/eco.tcl`` and
``respin/respin.mk`` still say that the stages count "port budgets" from
each corner's mean, and the script's messages say "port delays moved".
They were left as they are, since ``flow/flow.mk`` and ``flow/eco.tcl`` are
inputs of the stages of every release. The output delays' offset was not
removed. In run 42c's sign-off the outputs' worst hold at FF is +53.4 ps
(``lx_tx_data[27]``) and their worst setup at SS +60.8 ps
(``vout_data[27]``), so the 5.9 and 7.8 ps change no repair on this
database.
