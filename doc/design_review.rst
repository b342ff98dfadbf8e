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

Every run named above exists and has run. The results below come from the
testbench under the whole sign-off of the final layout (run 17), from the
unit tests and from the layout's own checks.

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
=====  =====================================================================  ======
