..
   ===========================================================================
   design_review.rst : faults found in the plan and their cover
   ===========================================================================

=================================
emt_solver: design review record
=================================

1. Scope
========

The plan was read against the requirements by reviewers who had no part in
it. Each finding below was shown with a concrete failing case, and the plan
was fixed before design work. Findings R12 to R15 came from a second reading
of the plan after the first specification was written. The last column names
the test or run that covers the finding. Its result is kept in section 3.

2. Findings
===========

The findings, their fixes and their cover are listed below.

=====  ========  ======================================================  ======================================================  ===========================================
ID     Severity  Failing case                                            Fix, or reason for none                                 Test or run
=====  ========  ======================================================  ======================================================  ===========================================
R1     high      A full refactorization of the stated matrix needs at    Only the trailing block that the switches touch is      workload run (``stated``),
                 least 7,200 multiply-adds and about 12,200 cycles, and  refactored, from its reduced base admittance. The       FIGURE refactor_step_cycles;
                 copying the whole base admittance destroyed the         leading factors are never rewritten (spec 5.1).         ``fulllist`` run
                 leading factors.
R2     high      With a 32-step line delay and a neighbor that           Line words are copied into the branch states at step    ``lines`` run with late neighbor words
                 refactorizes, a new word overwrites a slot before its   start, and ``lx_rx_ready`` stays low while the target
                 old word was read.                                      slot is still full (spec 4.3).
R3     high      A core reset in mid-refactorization or mid-update       Valid bits: a step refactorizes while factors are not   reset runs during a refactorization and
                 leaves half-written factors or branch states that a     valid, and is refused while the state is not valid      during a branch update
                 later step uses silently.                               (interface section 6).
R4     medium    An asynchronously asserted reset clears a receive       Resets are asserted and released on a clock edge by     reset runs in mid-traffic on every stream
                 register before ``lx_rx_ready`` falls at the pin, so    their synchronizers, so handshake flops and the logic   and on the register port
                 a neighbor's word is lost.                              behind them change together.
R5     medium    After a configuration reset, a stale acknowledge        Each domain's reset state crosses to the other. Status  configuration reset during a held request,
                 completes the next request; a status read during a      reads are answered by the front end; the core drops an  then an access in the first cycle after;
                 long core reset is never answered.                      unserved request when the request falls.                status read during a core reset
R6     medium    Ending each back-substitution row with a second         U is stored scaled by the pivot reciprocal and z is     workload run, FIGURE step_cycles
                 dependent multiply made dependent rows cost 12 cycles.  formed in the forward row end (spec 3.1, 4.1).
R7     medium    Injection had no cycles for scatter-add collisions.     The adder's result is forwarded on an address match,    ``scatter`` run with the stall count
                                                                         the host spaces one node's updates, and 140 stall
                                                                         cycles are budgeted (spec 6.5, 7).
R8     medium    The branch phase cannot end 768/N cycles after its      The span is counted from the first to the last issue,   workload run: plain step within 4,500
                 first issue, since the last three dependent results     and the 12-cycle tail is budgeted (spec 6.4).
                 land 12 cycles later.
R9     high      Counted at synthesis, two lanes give about 48,000       Cells are counted at synthesis and again at placement,  cell counts per unit in the run records;
                 cells before scan, hold and repair cells, so the        and the outline is derived from placed cell area.       the floorplan check (utilization)
                 placed count and the utilization were underestimated.
R10    medium    20 um slots for 20.33 um macros made the strips         Exact x coordinates from the LEF widths, gaps under     floorplan check in CI (legal macros)
                 overlap or leave the die.                               1 um blocked, the outline grows only in y (spec 8).
R11    medium    An RVT clock path from the southwest pin to the far     LVT or SLVT clock cells, clock wires estimated on M5    insertion and skew script at SS and FF
                 corner is about 375 ps, over the 350 ps cap.            and M6, and a trunk budget (spec 9).
R12    high      32 switches on separate node pairs make a 64-row        The copy and the store touch only stored words, and     ``pairs`` run, refactorization step
                 block. Copying and writing back a dense block and       independent pivot chains overlap (spec 5.2, 5.3). A     cycles against 9,000
                 38 cycles a pivot exceed 9,000 cycles.                  dense 64-row block cannot be stored in 2,048 words,
                                                                         so the block is sparse whenever it is that large.
R13    high      A line word that has not arrived by line copy is        Line copy waits until each active end's slot is full,   ``lines`` run (delays 1 and 32, late
                 read as the word of 32 steps earlier, and the late      and the host preloads the first delay period with       neighbor words)
                 word is then copied 32 steps too late.                  full flags set (spec 4.3).
R14    high      A core reset during substitution leaves both valid      Every core reset clears both valid bits, and the host   reset run during a step, then a refused
                 bits set, so the next step mixes old and new branch     must restore branch state, line words, step count and   step, then a restored step
                 history and reports wrong voltages.                     source position (interface section 6).
R15    medium    A configuration reset clears the crossing's address     The crossing's address, data and read-data registers    configuration reset during a held write;
                 and data while the core still sees the old request,     have no reset and are held until the other side has     core reset during a read acknowledge
                 so the core writes zero to address 0.                   seen the request or acknowledge fall (interface 5).
=====  ========  ======================================================  ======================================================  ===========================================

3. Results
==========

Every run named above exists and has run. The results of R1 to R15 come from
the testbench under the whole sign-off of the final layout (run 17), from the
unit tests and from the layout's own checks, and those of R16 to R18 from
revision 2's sign-off and own checks (run 23).

=====  =====================================================================  ======
ID     Result                                                                 Status
=====  =====================================================================  ======
R1     refactorizing step 5,236 cycles (stated), 4,354 (2,048-word list)      pass
R2     ``lines`` and ``latelines`` runs, delays 1 and 32, late neighbor        pass
R3     resets in a refactorization and in the branch update, then restore     pass
R4     stream and register-port outputs low from the first reset cycle        pass
R5     held request through a configuration reset, first access after it,     pass
       status read during a long core reset
R6     plain step 3,943 cycles against 4,500                                  pass
R7     ``scatter`` run; stalls at distances 1 to 4 are 381, 126, 42 and 0      pass
       in the unit test, as the model predicts
R8     branch phase 406 cycles for 256 branches (unit test), step within      pass
       4,500
R9     46,499 placed cells (run 9), utilization 55.2% in the floorplan check  pass
R10    legal macros in the floorplan check and in sign-off placement          pass
R11    insertion 344.9 ps at SS, skew 57.5 ps, port registers within 8.9 ps   pass
R12    ``pairs`` run, 64-row chained block, step 5,168 cycles                 pass
R13    ``latelines`` run: line copy waits for a late word                     pass
R14    core reset in forward and in back substitution, then a refused step    pass
R15    configuration reset while a write waits, core reset during a read      pass
       acknowledge
R16    floorplan check of revision 2 as placed: 9,144 scan flops and 28       pass
       synchronizer flops; scan flush of all eight chains on the ECO netlist
R17    crossing check of revision 2's sign-off, status synchronizer entry     pass
       with the two new sources
R18    ``waits`` run: core resets of one and 20 cycles in each wait, and a    pass
       read in the first ``cfg_clk`` cycle after the reset
=====  =====================================================================  ======

4. Revision 2
=============

4.1 Scope
---------

Revision 2 adds the wait bits 7 and 8 of ``STATUS`` and the ``ID``
``0x454D5402`` (Specification, section 12). Its definition and its RTL patch
were read against the interface specification by reviewers who had no part in
the change. The cases below were worked through the patch cycle by cycle.

* A late word on one of three active line ends, and two late words that
  arrive some cycles apart.
* A step whose words are all in place, and a word that is taken at the port
  in the cycle in which line copy reads its slot.
* A neighbor that holds ``lx_tx_ready`` low until the transmit queue fills,
  one that toggles it in every cycle, and four words left in the queue after
  ``step_done``.
* A wait that ends within the synchronizer's lag.
* A core reset and a configuration reset in each wait, and a ``STATUS`` read
  right after each reset.
* The scan chain and the clock gate of each new register, the gated clock of
  each unit while its register holds 1, and the crossing of each bit into the
  register port.

The patch behaves as the definition says in every case. The faults below lie
in the definition's scan rule, in release 1.0's crossing list, which does not
cover the new bits, and in the interface text at a core reset. Two sentences of
interface section 4.2 on the cycle in which each bit falls could also be read
one ``clk`` cycle early. They were made exact, and the patch matched both.

4.2 Findings
------------

The findings of revision 2 are listed below, in the columns of section 2.

=====  ========  ======================================================  ======================================================  ===========================================
ID     Severity  Failing case                                            Fix, or reason for none                                 Test or run
=====  ========  ======================================================  ======================================================  ===========================================
R16    medium    The definition makes the four new status synchronizer   The four stages stay plain flops. Only ``rx_wait`` and  floorplan check (scan item) and scan flush
                 stages scan flops in the ``cfg_clk`` chain, "as in      ``tx_wait`` join chains of ``clk``, and the             on the ECO database
                 release 1.0". Release 1.0 keeps all 24 synchronizer     ``cfg_clk`` chain keeps its 88 flops (spec 12.5).
                 flops plain (run 20's sign-off), 14 of them in the
                 status synchronizer. The ECO database would put a scan
                 mux ahead of the first stage of bits 7 and 8 only.
R17    medium    Release 1.0's sign-off configuration names the sources  The revision 2 configuration adds ``rx_wait`` and        crossing check of the revision 2 sign-off
                 of the status synchronizer by name. The new crossings   ``tx_wait`` to the status synchronizer's entry
                 from ``rx_wait`` and ``tx_wait`` into its first stages  (spec 12.6).
                 match no entry, and the crossing check fails on them.
R18    low       ``rx_wait`` is high when the core reset rises at a      No RTL change. A gate ahead of the synchronizer would   ``waits`` run: core resets of one and 20
                 ``clk`` edge. It clears only at the next edge, so a     put a combinational signal into a crossing, and bits 1  ``clk`` cycles in each wait, and a read in
                 ``cfg_clk`` edge in between samples bits 0 and 7 both   to 6 behave the same in release 1.0. Interface          the first ``cfg_clk`` cycle after the reset
                 set. The first text of interface section 4.2 said that  sections 4.2 and 6 now give the first cycle.
                 both bits read 0 during the reset.
=====  ========  ======================================================  ======================================================  ===========================================

The runs of the last column come with the testbench patch of revision 2, and
their results are in section 3.

5. The 1.0 GHz grade
====================

5.1 Scope
---------

The 1.0 GHz grade (release 1.2) lays out revision 2 anew with ``clk`` at
1,000 ps in release 1.1's footprint (Specification, section 13). The grade's
plan and its draft limits were read against the requirements and the
released plan by one reviewer who had no part in them. The cases worked
through were a line link between two instances, the area left in the fixed
outline, the macros' power in the drop check, the routing targets and the
size limit. Each finding below was shown with its failing case, and the plan
and limits were fixed.

5.2 Findings
------------

The findings of the grade are listed below, in the columns of section 2.

=====  ========  ======================================================  ======================================================  ===========================================
ID     Severity  Failing case                                            Fix, or reason for none                                 Test or run
=====  ========  ======================================================  ======================================================  ===========================================
G1     high      The draft scaled the ``clk`` port budgets with the      The absolute budgets of spec section 10 are kept:       sign-off timing of the grade in both modes;
                 period, to 540, 450 and 360 ps. A line link between     600, 500 and 400 ps on ``clk``, 2.0 ns on ``reg_``      the five worst port paths in the grade's
                 two solvers then keeps 540 - 430 = 110 ps for top wire  and 3.0 ns for scan. The ``lx_`` share falls to         run record
                 and clock-arrival difference, against 122.4 ps at       370 ps, so the ``lx_tx_ready`` decode, 451 ps in
                 900 MHz, and neither shrinks with the period. A link    release 1.0, must become about 18% faster
                 of 115 ps that works in release 1.1 fails at the grade  (spec 13.3).
                 while both instances pass their own sign-off. The
                 scaled budgets also gave the neighbors less time than
                 the specification's figures.
G2     high      The draft let utilization follow the netlist in the     Utilization at placement stays within 53.5% to 54.5%    the project's floorplan check on the grade
                 fixed outline. Release 1.0 placed about 21,200 of the   in release 1.0's outline. Timing is closed by Vt        as placed
                 21,425 um2 that 54.5% allows, while placement added     first, since the Vt flavors share footprints and SLVT
                 about 2,800 cells at 900 MHz (spec 6.1), so the grade   stood at 1.4% of its 35%, then by sizing and
                 would drop the specification's 54%.                     restructuring within about 200 um2 (spec 13.6, 13.8).
G3     medium    The draft gave each 2048x39 macro 3.33 mW in the drop   3.34 mW. The other macros are rounded up as well, to    sign-off ir of the grade
                 check, below 3.0 x 1,000/900 = 3.333 mW, so the stated  2.78 and 1.67 mW (spec 13.7).
                 scaling was rounded down.
G4     medium    The draft asked for global routing without overflow,    Detailed routing and sign-off's routing and DRC checks  sign-off routing and drc; overflow column
                 which release 1.0 itself does not meet (one             must be clean. Global overflow is recorded and must be  of the runs table
                 overflowed edge at 53.9%).                              no worse than release 1.0's one edge (spec 13.8).
G5     low       The limits keep ``cells = 96000``. Sign-off's size      Not changed. The figure is a ceiling at twice the       sign-off size of the grade
                 check passes up to 1.5 times that, so synthesis could   estimate, as in release 1.0's limits, because
                 reach 144,000 cells, three times the planned 48,000.    synthesis settings alone move the count by about half
                                                                         (spec 6.1). The grade's growth is bounded by the
                                                                         utilization band of G2.
=====  ========  ======================================================  ======================================================  ===========================================

5.3 Results
-----------

Every check named above has run on the grade. The results come from the
grade's whole sign-off and own checks (runs 27 and 28c, the clean build with
the same final DEF).

=====  =====================================================================  ======
ID     Result                                                                 Status
=====  =====================================================================  ======
G1     setup +21.0 ps at SS and hold +11.0 ps in both modes under the         pass
       absolute budgets; worst port path ``lx_rx_valid`` +20.4 ps, the
       ``lx_tx_ready`` decode +25.6 ps inside its 370 ps share
G2     54.0% at placement in release 1.0's outline (floorplan check)          pass
G3     drop 2.03% on VDD and 1.99% on VSS with 3.34, 2.78 and 1.67 mW         pass
       for the memories
G4     no detailed-route or DRC violation; global routing last reported one   pass
       over-capacity edge before none, as release 1.0 did
G5     43,899 synthesized cells under the 96,000 ceiling (sign-off size)      pass
=====  =====================================================================  ======

6. Release 1.3
==============

6.1 Scope
---------

Release 1.3 gates the memory clocks of the 1.0 GHz grade and adds spare cells
to its base (Specification, section 14). Its plan and draft limits were read
against the requirements, the released design and the memories' views by one
reviewer who had no part in them. The cases worked through were the power
split of release 1.2, the clock-tree script's handling of a gated memory pin,
the enable timing of the gates, the windows in which power is judged, and the
spare flops against the project's own checks. Each finding below was shown
with its failing case, and the plan and limits were fixed.

6.2 Findings
------------

The findings of release 1.3 are listed below, in the columns of section 2.

=====  ========  ======================================================  ======================================================  ===========================================
ID     Severity  Failing case                                            Fix, or reason for none                                 Test or run
=====  ========  ======================================================  ======================================================  ===========================================
P1     high      The draft split the power as 27 mW in the macros'       The split is restated (spec 14.2). The goal is 32.0 mW  split of release 1.2 by class, macro and
                 clocks and set the goal at 48.0 mW. The power check     on the whole workload, half of release 1.2's, against   unit; sign-off power of release 1.3
                 adds the locked macro power (22.82 mW) as a fixed       about 28 to 30 mW with every macro clock gated. Banks
                 share, and the four register files have two clock       and tree are changed only where the split shows a
                 pins each, so the 14 pins draw 37.66 mW and the cells   saving worth the margins they spend.
                 about 2.5 mW. Gating the register files alone gives
                 about 44 mW and passes 48.0 with six macros ungated.
P2     high      The clock-tree script disconnects every macro clock     The gate drives the memory's leaf buffer. The script    own clock check (insertion 350 ps, skew
                 pin and hangs it on a leaf of the ungated tree, so a    keeps macro pins on their gate's net, leaves memory     80 ps, memory pins 50 ps at SS and FF);
                 gate at the pin is bypassed, and its move of gates to   gates out of the move and counts the gate's delay in    rebuilds of releases 1.0 to 1.2 with their
                 their registers divides by zero for a gate with no      the leaf rule, behind a setting that releases 1.0 to    released final DEFs
                 registers. An ``ICGx1`` cannot drive a register file's  1.2 leave off (spec 14.4).
                 50 fF and puts a 25 fF pin past 400 ps of insertion.
P3     medium    Averaged over the whole workload release 1.3 draws      The stepping window and one plain step are measured in  sign-off power and ir in the window
                 about 28 to 30 mW, but 44 to 50 mW while stepping. The  configurations of their own on both releases, with the  configurations, on releases 1.2 and 1.3
                 drop judged at the average falls on paper to about      stepping power at least 20% below release 1.2's and
                 0.9%, an energy over the window covers six steps and    its drop within 2.5% (spec 14.6, 14.7).
                 the host's reads, and a 10% window target is met by
                 gating four macros.
P4     medium    The draft let the gate's enable meet the gate's setup   Each gate is enabled by a flag from registers through   sign-off timing of release 1.3, the gates'
                 where it meets the macro's. The latch needs it about    one OR gate: phase registers, the host-select bit and   enable checks; enable paths in the run
                 40 ps earlier, for gate and leaf, plus 34 to 57 ps of   the line unit's access registers (spec 14.3).           record
                 gate setup, and the enable trees (``node0_re`` joins
                 five sources) close with about 20 ps today.
P5     medium    Spare flops with a tied D fail the scan check ("no      The spare flops are scan flops on the chains, clocked   own scan flush, clock and floorplan checks
                 scan flop"), a scan spare off the chains fails the      from the tree with D tied. An AO22 with an inverter     of release 1.3; spare cells in the
                 chain check and the flush, a tied clock pin fails the   replaces the multiplexer (spec 14.5).                   integration notes
                 clock check, and the draft's two-input multiplexer is
                 not in the kit.
=====  ========  ======================================================  ======================================================  ===========================================

The same reading found the following sound. A memory with its enables low
changes neither its contents nor its read data, so the gated design keeps
revision 2's behaviour at every port, loading, line writes, back-pressure and
the scatter-add's delayed write included. The first cycle after a gate opens
is served, in reset the flags fall and the gates close, and in shift the test
input runs the macro clocks as before. The 14 gates and about 490 spare cells fit
within the 200 um2 left under 54.5%.

6.3 Results
-----------

Every check named above has run on release 1.3. The results come from its
clean build and whole sign-off (run 33d), the window runs on its final DEF
and the project's own checks.

=====  =====================================================================  ========
ID     Result                                                                 Status
=====  =====================================================================  ========
P1     release 1.2 split by class, macro and unit (spec 14.2); release 1.3    pass
       draws 27.89 mW on the whole workload against the 32.0 mW goal
P2     insertion 284.9 and 193.3 ps, skew 56.2 and 43.5 ps, memory pins       pass
       32.9 and 28.2 ps from the mean at SS and FF; releases 1.0 to 1.2
       rebuilt with their released final DEFs (runs 33a to 33c)
P3     stepping window 50.74 mW against release 1.2's 71.80 mW (29.3%         pass
       lower), drop 1.99% and 1.94% there; one plain step 199.9 nJ against
       284.9 nJ
P4     every gate enable starts at a register, worst setup +259.2 ps at SS    pass
       and hold +65.7 ps at FF (``make lp-gate-paths``); sign-off's slack
       check passes
P5     spare flops on the chains: the scan flush passes on all eight          pass
       chains, the clock and floorplan checks pass with 528 spares counted
=====  =====================================================================  ========

7. Revision 3 by metal-only ECO
===============================

7.1 Scope
---------

Revision 3 adds the read-only register ``LAST_WAITS`` (``0x000A``), which
keeps whether the last step waited on a neighbor, and raises the ``ID`` to
``0x454D5403``. It is made in release 1.3's spare cells by a metal-only ECO
and released as 1.4. The plan of release 1.4 (Specification, section 15) was
read against the requirements and the released design by one reviewer who
had no part in it. The cases worked through were a host read of the new
register around the next ``step_start``, a refused step between two reads,
the fan-in of the read data against the spare groups, and the new flops under
scan, both resets and the crossing rules. Each finding below was shown with
its failing case, and the plan was fixed.

7.2 Findings
------------

The findings of revision 3 are listed below, in the columns of section 2.

=====  ========  ======================================================  ======================================================  ===========================================
ID     Severity  Failing case                                            Fix, or reason for none                                 Test or run
=====  ========  ======================================================  ======================================================  ===========================================
M1     high      The draft cleared the flags in the cycle that accepts   An accepted step clears the flags when it leaves its    bench runs of revision 3 with
                 a step. A read of ``0x000A`` that the core begins       hold, in its first cycle of line copy, once an access   ``step_start`` 2 and 3 cycles after a read
                 after ``step_done`` is captured in its read state up    that the core had begun has finished. A refused step    of ``0x000A`` begins, after a step that
                 to three cycles later, and acceptance does not wait     clears them with ``step_error``, when ``LAST_CYCLES``   waited; a refused step between two reads
                 for the access, only the hold does. Under a scheduler   is rewritten. The interface specification gives the
                 that raises ``step_start`` 2 or 3 cycles after          case among the requests that meet (interface sections
                 ``step_done`` the read returns 0 for every step that    4.5 and 7).
                 waited, while ``LAST_CYCLES`` read in the same place
                 returns the last step's count.
M2     high      The draft took revision 2's ECO method, which copies    The change is a committed delta netlist on the          sign-off frozen (0 cells added, moved or
                 the fan-in cone of each differing point. The cone of a  released nets, in the spare kinds only (INV, BUF,       resized) and sign-off equivalence of the
                 ``core_rdata`` bit is the whole read multiplexer. The   NAND2, NOR2, AOI21, OAI21, XOR2, AO22 and SDFHx1). An   revision 3 configuration; spares used, from
                 128-entry row table alone takes about 250 cells a       OR term at the D of each ``core_rdata`` bit is          the map
                 bit, and with the ``LINE_CFG``, register and            qualified by the read state and the address, the
                 memory-word multiplexers two bits need about 500 to     flags are spare flops with a set-and-clear gate on
                 600 cells, against 48 spares allowed and 528 in the     their own QN, and the ``ID`` bit is ORed into the
                 base. The resynthesized cones also use AND, OR,         front end's answer. A generator maps the gates onto
                 three- and four-input and AO21 cells, which the spare   named spares by distance, and sign-off's equivalence
                 groups lack.                                            check proves the result against the resynthesized
                                                                         revision 3 RTL.
=====  ========  ======================================================  ======================================================  ===========================================

The same reading found the following sound. A wait register stays high for
at least one whole cycle, so a flag catches every wait, and both wait
registers are low at least three cycles before ``busy`` falls. An overrun
leaves the flags, and a refused step clears them. A core reset clears them and a
configuration reset leaves them, and a read in the first cycle after either
reset returns what interface section 4.5 gives. Scan shift passes through the
spare flops in use, and the chain lengths do not change. The flags are read
through the core's existing read path, a qualified crossing from
``core_rdata`` to ``reg_rdata``, and no new crossing arises. Eight spare
groups at the west end of the north band lie near the existing routes of the
wait bits. The power stays within the goal, and the frozen check's keep list
is met.

The reading left four risks to the design: the setup slack of the
``core_rdata`` bits, new loads on existing nets such as the core reset, hold
at the flags' inputs, and which runs CI makes for revision 3.

7.3 Results
-----------

The results of the covering runs and checks are listed below.

=====  ==========================================================================
ID     Result
=====  ==========================================================================
M1     The ``waits`` run of revision 3's bench passes on the RTL (``make
       rev3-sim``, 14 of 14 runs) and, in sign-off, on the synthesized and
       final netlists. Reads served before the step's hold ends return the
       waited step's flags for ``step_start`` 0 to 11 cycles after the read
       is raised. The mutant that moves the clear to acceptance is caught.
M2     The delta has 16 gates on 16 spares, two of them flops. Sign-off's
       frozen check found no cell added, removed, moved or resized, the base
       layers and clock tree equal to release 1.3's and 34 nets rerouted, and
       its equivalence check proved the ECO netlist equal to the revision 3
       RTL's synthesized netlist (run 35c). The term at the ``core_rdata``
       input missed setup by 52.6 ps in the router's timing (run 35a), as the
       first risk foresaw, so each flag joins its bit's register value
       instead (Specification, section 15.3).
=====  ==========================================================================

The other risks came out as follows. The core reset is taken from a buffer
of its tree with 330 ps of setup slack, and ``step_error``'s register drives
the clear, which moves its output by 51 ps at SS inside the 400 ps budget.
The flags' inputs hold +44 ps at FF in the router's timing, so no spare
buffer was needed. CI runs revision 3's bench, runs, mutants, four-state and
early checks (README, section 4).

8. Base respin of revision 3
============================

8.1 Findings
------------

The plan of release 1.5 (Specification, section 16) and its draft limits
were read against the requirements, the released design and its run
records by one reviewer who had no part in them. The findings are listed
below.

=====  ========  ======================================================  ======================================================  ===========================================
ID     Severity  Failing case                                            Fix in the plan                                         Test or run
=====  ========  ======================================================  ======================================================  ===========================================
S1     high      The draft set the ECO stage's hold margin from the      The block keeps at least +5 ps of sign-off hold at FF   router-to-sign-off residual on release
                 router-to-sign-off residual alone. Once the stages      in both modes. The margin is 5 ps plus the worst        1.3's database (``make respin-residual``);
                 after routing time on sign-off's extraction the         residual on the hold-critical ends, which must be 2 ps  sign-off hold of release 1.5
                 residual is a few tenths of a ps, so the margin and     or less, so the margin is at most 7 ps. The Vt
                 the sign-off hold slack fall to about that, below the   recovery keeps the same references and floor.
                 4 to 6 ps by which the chip's flat timing reads a
                 block's hold worse. The specification's "0 ps, 10 ps
                 margin" read as a +10 ps slack floor, while the
                 10 ps is the hold uncertainty already in the
                 constraints and the limit stays 0 ps.
S2     high      The draft added the cell-area goal (7,400 um2) to the   The goal stands in release 1.5's own limits file,       sign-off of releases 1.3, 1.4 and 1.5 from
                 locked limits that releases 1.3 and 1.4 include. Both   which includes release 1.3's; releases 1.3 and 1.4      one clean clone
                 read 7,482.7 um2, so their goals check fails and no     keep theirs.
                 whole ``make signoff`` passes at every level.
S3     medium    The draft made each new setting a stage input while     The shared flow files are edited behind settings that   clean rebuild of releases 1.0 to 1.4 with
                 keeping the released files unedited. The stage sums     are off by default; each setting and the scripts it     their final DEF sums
                 are written by ``flow/flow.mk`` and                     reads join the inputs of the stages that it changes;
                 ``flow/release.mk`` and the wire values sit in          a clean rebuild shows the final DEFs of releases 1.0
                 ``flow/setup.tcl``, all read by every release;          to 1.4 unchanged.
                 unedited, the settings come
                 from the environment and leave a stale stage in a
                 reused build, as ``FLOW_HOLD_PORT_REFERENCE`` did.
S4     medium    The draft asked for 0 global-route overflow edges.      Overflow is recorded and must be no worse than release  router log of release 1.5's route stage
                 Global routing runs before the ECO stage, and every     1.3's 2 edges; the 1-edge target stays listed. A local
                 build of this floorplan (runs 30 to 34 and 36d)         placement fix at the spot, taken from the congestion
                 reported 2 edges at (50.7, 64.4) um; none of the flow   map, is allowed, since placement is new.
                 changes acts before it.
=====  ========  ======================================================  ======================================================  ===========================================

The same reading found the following sound. About 1,850 hold buffers of
0.0729 um2 and their resizes give about 136 um2, so release 1.5 should come
near 7,354 um2 with revision 3's cells. 36 hold buffers at 12 ps in run 34h
make 150 reachable. Insertion and skew were measured on sign-off's
parasitics, so the new estimate risks little against 350 and 80 ps. Power
falls with the buffers. A new CI lane the size of release 1.3's early check
fits within the third wave. Utilization at placement is unchanged, since
hold buffers come after placement. Function, resets, chains and the frozen
table are revision 3's and release 1.4's.

8.2 Results
-----------

The results of the covering runs and checks are listed below.

=====  ==========================================================================
ID     Result
=====  ==========================================================================
S1     On release 1.3's final database the router, timing as release 1.5's ECO
       stage does, reads no hold end under 30 ps at FF more than 0.72 ps above
       sign-off (mean 0.00 ps over 14,453 ends in both modes), against
       12.0 ps with release 1.3's timing. The margin is 5 ps plus 0.72 ps,
       rounded up to 6 ps. Release 1.5's sign-off reads hold at FF at +8.2 ps
       in both modes, and its ECO stage added no buffer.
S2     Release 1.5's goal stands in ``signoff/emt_solver_1ghz_respin.limits.toml``,
       and releases 1.3 and 1.4 ended their sign-offs in SIGNOFF PASS under
       their own limits in the same clone (runs 38d and 38e).
S3     The settings are make settings of ``flow/flow.mk``, passed to every
       stage and counted with the scripts that they read in the sums of the
       stages that they change. Runs 38a to 38e rebuilt releases 1.0 to 1.4
       from a clean clone with their released final DEFs.
S4     Release 1.5's global routing ended its main pass with 13 single-track
       edges spread over the logic column, against 51 for release 1.3, and
       its first extra iteration cleared them, so its last count before none
       is 13 against 2. No single spot holds them, and a lower placement
       density gave 3. The item stays open (``respin-overflow``).
=====  ==========================================================================

The review foresaw about 7,354 um2 of cell area. Release 1.5 reads
7,374.7 um2, since the repairs before routing, whose estimates now carry the
vias, added 487 more hold buffers than release 1.3's. Insertion at SS rose
from 284.9 ps to 297.9 ps and skew at SS from 56.2 ps to 77.6 ps, both
within their limits, and power fell in every window.

9. Parked substitution rows
===========================

9.1 Findings
------------

The change of release 1.6 to the substitution engine (Specification,
section 17) was read in its RTL and run in the engine's unit harness by one
reviewer who had no part in it. The findings are listed below.

=====  ========  ======================================================  ======================================================  ===========================================
ID     Severity  Failing case                                            Fix                                                     Test or run
=====  ========  ======================================================  ======================================================  ===========================================
P1     medium    The flag that marks a row held back to make room        The flag is cleared when no row is parked or waiting.   the unit test's repeated full-rate cases
                 stayed set when the last row of a pass was taken by     An 11-row case takes 180 cycles on every repeat.        (``make ring-unit``)
                 an idle slot. A stalled row could then be parked
                 early in the next pass or step, and the park list
                 churned. An 11-row case whose rows are all long took
                 234 cycles against release 1.5's 174, and the same
                 case run twice took different cycles.
P2     low       Parking costs some shapes cycles. The row held back     None. The limits hold on every shape run, and the       README, known weaknesses
                 can be the oldest unfinished row, which others wait     remedy that keeps the oldest row out of parking made
                 on, and a stalled row is swapped for the head of the    a random hub network slower. The shapes run are
                 park list whether or not the head can issue. Over       listed in the README.
                 2,000 band factors the mean change was +9.5 cycles
                 and the worst +104, and on a 109-node symmetric
                 factor whose last rows are long +161 (2,487 to
                 2,648).
=====  ========  ======================================================  ======================================================  ===========================================

The same runs found no wrong value: every voltage word, x and z in both node
memories, one final write per row and pass, no park write into the z field,
no port used twice in a cycle, at most four rows parked, and every parked
row back, over about 45,000 cases with core resets while rows were parked.
