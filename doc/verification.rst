..
   ===========================================================================
   verification.rst : reference model, test cases and testbench plan
   ===========================================================================

=================================
emt_solver: verification plan
=================================

1. Reference model
==================

The reference model in ``model/`` is written in C from the specification. It
implements the arithmetic of specification section 2 in integer operations,
the step of section 4 and the refactorization of section 5. It also plays the
host: it builds each test network, orders its nodes, computes the LU factors,
the row table, the reduced base admittance and the elimination list, and
writes the case files below. For every case it prints the trailing-block size
and the predicted cycles of each phase.

2. Case files
=============

Each case is a folder ``tests/cases/NAME/`` written by the model. Its file
``script.hex`` holds one command per line as 24 hexadecimal digits (96 bits),
read with ``$readmemh``. The fields of a command are listed below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
95:88    op          command, see below
87:64    arg         argument
63:0     data        data
=======  ==========  ==========================================================

The commands are listed below. The testbench runs them in order. Stream
commands queue words, which separate processes send or compare while later
commands run.

=====  ==========  =================================================================
Op     Name        Action
=====  ==========  =================================================================
0x00   END         end of the script
0x01   WRITE       register write: address ``arg[15:0]``, data ``data[31:0]``
0x02   READ        register read of ``arg[15:0]``; the data must equal ``data[31:0]``
0x03   SRC         queue source word ``data[47:0]`` for ``src_``
0x04   RX          queue line word ``data[63:0]`` for ``lx_rx_``
0x05   STEP        pulse ``step_start`` with ``sw_state = data[31:0]``;
                   ``arg[0]`` is 1 when the step is expected to refactorize
0x06   VOUT        expect voltage word ``data[63:0]`` next on ``vout_``
0x07   TX          expect line word ``data[63:0]`` next on ``lx_tx_``
0x08   DONE        wait for ``step_done``; ``arg[0]`` is the expected ``step_error``
=====  ==========  =================================================================

A script first loads every register and memory word that its network uses,
then runs its steps. For each step it gives the step's SRC words, any RX words
that the neighbor sends during it, the STEP, the expected VOUT and TX words,
and the DONE. After the last step it reads back the branch state and the
``STEP_COUNT``. A file ``case.txt`` beside the script gives the network's
sizes and the model's predicted cycles.

3. Cases
========

The model writes the cases below.

===============  ============================================================================
Case             Network and purpose
===============  ============================================================================
``stated``       128 nodes; 256 branches with inductors, capacitors, resistors, 32 switches
                 and 16 line ends; 2,048 LU words with the switch nodes in a trailing block.
                 Steps with and without refactorization, switch changes on consecutive steps.
``pairs``        32 switches on separate node pairs (a 64-row trailing block), to bound the
                 refactorization cycles.
``fulllist``     a trailing block whose elimination list fills all 2,048 words.
``small``        a small network, for the reset, back-pressure and access runs.
``lines``        line ends with delays of 1 and 32 steps, preloaded slots.
``corners``      coefficients and states that drive the FMAs and the adder through zeros,
                 flushed subnormals, cancellation, overflow, infinities and NaN.
``scatter``      many branches on one node, to force scatter-add forwarding and stalls.
``hostnode``     two source words for one node, a node without a source word, host-written
                 node voltages outside ``NODE_COUNT``, ``CONTROL`` bit 1, and zero products
                 with huge addends in both lanes.
``infinity``     branches with both ends grounded whose histories are infinite, in both
                 lanes.
===============  ============================================================================

4. Register port at the clock bound
===================================

The front end takes a new request only after the acknowledge has been low
for seven ``cfg_clk`` cycles, which needs ``clk`` to run at least 1.75 times
as fast as ``cfg_clk`` (Interface, section 6). The testbench run ``ratio``
(``+test=ratio +case=hostnode +period_ns=1.112 +cfg_period_ns=1.946``) holds
the two clocks at exactly that ratio, 1,112 ps against 1,946 ps. Its own
``+period_ns`` comes ahead of the one that every run is given, and the first
one counts.

The run checks the ratio and then makes the sequences below in order, every
access back to back. The phase of ``cfg_clk`` against ``clk`` is set by
lengthening one low phase of ``cfg_clk`` by less than a ``clk`` period, so
``cfg_clk`` never runs faster than the bound.

======================  ==================================================================
Sequence                Accesses
======================  ==================================================================
back to back            16 rounds of a ``ROW_START`` write, an ``ID`` read, a read of the
                        written register, a ``STATUS`` read, and a write and read of
                        ``LINE_CFG``. Then a coefficient word and an LU word part by
                        part, and every register read back again.
withdrawn requests      320 requests, reads of ``FACTORED_SW`` and writes of
                        ``STEP_COUNT``, withdrawn 0 to 9 cycles after they were raised,
                        at 16 phases. Each is followed at once by a read of the other
                        register.
configuration resets    128 writes of ``STEP_COUNT`` met by a configuration reset 0 to 7
                        cycles after they were raised, at 16 phases. Each is followed at
                        once by a read of ``FACTORED_SW``.
script                  the ``hostnode`` case, as in its own run
held requests           a configuration reset during an acknowledge, and a write
                        withdrawn during a step
======================  ==================================================================

A read that follows a withdrawn request or a reset must return its own
register, and a withdrawn or reset write must leave either the old or the new
word.

The run passes. Of the 320 withdrawn requests, 250 fell before their
acknowledge, and 109 of the 128 reset writes lost their acknowledge. Every
write was still made, because the idle core serves a request within a few
cycles. The run fails at its first phase when the quiet period is removed or
cut to one cycle in a scratch copy of ``reg_port.v``, with reads that return
the answer to the withdrawn request. It passes with a quiet period of two to
four cycles. With the real RTL, the run's register checks also passed with
the ratio at 1.25, 1.0 and 0.5, where only its ratio check failed. The run
therefore shows that the port works at the bound, but not that the bound is
tight.

5. Mutants answered by proof
============================

The sign-off mutant check left the two survivors below in the
refactorization sequencer. Neither can change a port of the block, so each is
answered by a proof instead of a test. Each mutant was also built into the
testbench from a copy of ``rtl/``, and every run passed with the same log as
the unchanged RTL.

=====================  ============================================  ======================================
Mutant                 Change                                        Result
=====================  ============================================  ======================================
``refac_chain.v:77``   ``running`` stuck at 1 in ``recip_granted``   equal in every state after a reset,
                       (``chain[1]``)                                proved
``refac_colq.v:95``    ``push`` stuck at 1 in the ``entry`` update   equal at the ports of
                                                                     ``refactor_seq``, proved
=====================  ============================================  ======================================

The proofs are kept in ``tests/proofs/`` and are run by the command below,
from the top of the repository. The work folders and logs are placed in
``$(BUILD)/proofs``.

::

   make proofs proofs-negative

Each proof is a k-induction of depth 4 in SymbiYosys with Yices, on
``refactor_seq`` with every input free. The harnesses read the RTL from
``rtl/`` and reach its internal signals by hierarchical names, which Yosys
reads through its slang front end. The ``refac_colq`` mutant is written into
the build folder from ``rtl/refac_colq.v`` at run time, and the run stops if
the changed text is not found exactly once.

The target ``proofs`` fails unless both proofs end in PASS. The target
``proofs-negative`` runs a deliberately broken variant of each proof and fails
unless both end in FAIL, which shows that the assertions are reached. A run
is stopped after 600 s. A timeout, an error or an undecided induction fails
either target. The runs are listed below. Each took under 6 s.

======================================  ======  ================================================
Script and task                         Result  Shows
======================================  ======  ================================================
``chain_grant.sby`` ``reset``           PASS    ``!step_count[2] || running`` in both chains,
                                                with a reset in the first cycle
``colq_push.sby`` ``shadow``            PASS    the mutant queue matches the original where
                                                ``refactor_seq`` reads it
``chain_grant.sby`` ``no_reset``        FAIL    the invariant fails at step 1 without the reset
``colq_push.sby`` ``head_while_empty``  FAIL    the heads differ at step 1 while the queue is
                                                empty
======================================  ======  ================================================

``step_count`` leaves zero only at a start, which also sets ``running``, or
at a grant, and a chain is granted only while it runs or in the cycle of its
start. A clear or a reset zeroes both. So ``step_count[2]`` implies
``running`` in every state after a reset, and the mutant's ``recip_granted``
equals the original's. The proof asserts this implication from any start
state with a reset in the first cycle. Without the reset it fails at step 1.

Without a push, the ``refac_colq`` mutant writes the incoming word into
``entry[queue_count]``, or into ``entry[queue_count - 1]`` with a pop, which
lies outside the queue after that cycle. It changes ``head_column``,
``head_addr`` and ``head_last`` only while ``head_valid`` is low.
``refactor_seq`` reads them only under ``store_open`` or ``grant_store``, or
through the ``load_store`` registers, which reach the FMA only when
``load_source`` is ``SRC_STORE``. The proof runs the mutant queue beside the
original, with the same inputs and from one common start state, and proves
the properties below.

* The control registers of both queues are equal.
* Every entry below ``queue_count`` is equal in both queues.
* A pop never finds the queue empty.
* ``store_open`` and ``grant_store`` imply ``column_valid``.
* ``SRC_STORE`` in the load stage follows a cycle with ``column_valid`` high.

Asserting equal heads while the queue is empty fails at step 1, which shows
the change at the unit's own outputs. The places that read the head
(``refactor_seq.v`` lines 394 to 398, 472 to 478, 549 to 556, 711, 718 and
763) were taken from the source and are not part of the proof.

5.1 Mutants of revision 2
-------------------------

Revision 2's sign-off draw left one more survivor, ``step_seq.v:302``
(``step_state == S_BRANCH`` stuck at 1 in ``step_finish``), and five mutants
of revision 2's changed lines survive its runs (section 6.3). Each is proved
equivalent by the same command, on the patched copy of the RTL, by a miter
of the original and the mutated module under equal inputs that asserts equal
outputs and equal state. A miter holds every unit whose behaviour the
argument needs, behind its clock gate, and proves each invariant it uses.
The runs are listed below. Each proof took under 12 s.

=============================================  ======  ===============================================
Script and task                                Result  Shows
=============================================  ======  ===============================================
``step_finish.sby`` ``reset``                  PASS    ``step_seq.v:302`` equal, with the branch unit
                                                       busy and done only in ``S_BRANCH``
``line_copy.sby``, one task per mutant         PASS    the five mutants of ``line_unit.v`` equal, with
                                                       the step sequencer and the injection unit
``step_finish.sby`` ``no_reset``               FAIL    an unreset branch unit finishes outside
                                                       ``S_BRANCH``
``line_copy.sby``, ``_no_reset`` of each       FAIL    without a reset any start state is allowed
``line_copy.sby``, two ``_host_free`` tasks    FAIL    a host access during line copy sets
                                                       ``rx_wait`` in one design only
=============================================  ======  ===============================================

Both designs take one common state after the first cycle, in which the
reset is held. For ``step_seq.v:302`` that cycle matters: a ``branch_done``
left high at power-up lets the mutant count it into ``step_count``, which
has no reset, so the count after reset is arbitrary in both designs and the
proof starts from the state after it. The ``_host_free`` tasks let the host
take a line memory at any time, and fail at step 9, which shows that the
step sequencer's exclusion of host access during a step is what the proofs
of ``miss_read_blocked_dropped`` and ``miss_line_blocked_dropped`` rest on.

6. Revision 2
=============

6.1 Release runs
----------------

Revision 2 is simulated from the patched copy of the RTL and testbench
(Specification, section 12.3). Release 1.0's 13 testbench runs and its
four-state check run on it and must pass with the ``ID`` as the only changed
expectation. The model's case generators take ``--revision 2``, and the model
then returns ``0x454D5402`` for ``ID`` and reads ``STATUS`` bits 7 and 8 as 0,
because a step runs whole in the model. ``make cases`` writes the scripts of
revision 2 to ``tests/cases/rev2/``. They differ from release 1.0's only in
the word that the first ``READ`` of ``ID`` expects. The patched testbench
compares every bit of ``STATUS`` wherever no wait can be in progress, so bits
7 and 8 and the unused bits 31 to 9 must read 0 there. In the access run's
``STATUS`` read during a step only bit 7 is left out, since its random line
gaps can hold line copy. The unit tests stay on release 1.0's RTL.

6.2 New checks
--------------

The new checks stand in one run, ``+test=waits +case=lines +seed=11``, which
takes the place of the plain ``lines`` run in the sign-off list, so that the
list keeps its 12 runs. It first plays the ``lines`` script exactly as the
plain run does, then the parts below. Each ``STATUS`` read goes through the
register port as the host's does.

=================================  ==================================================
Part                               Passes when
=================================  ==================================================
Line copy wait                     The neighbour holds back the words that a step
                                   copies. Eight reads during the wait, with
                                   ``cfg_clk`` moved to a new eighth of a ``clk``
                                   period before each, show ``rx_wait`` set and
                                   ``tx_wait`` clear. A read once the words are
                                   copied shows both clear, and the step matches
                                   the model.
Transmit wait                      The neighbour holds ``lx_tx_ready`` low. A read
                                   after ``step_done`` with up to four words left in
                                   the transmit queue shows ``tx_wait`` clear. The
                                   next step waits behind them, and eight reads show
                                   ``tx_wait`` set. Once the neighbour takes words
                                   the bit clears and the step completes.
Configuration reset in each wait   A configuration reset in each wait is followed at
                                   once by a read that shows the wait bit still set.
Steps that cannot wait             18 steps with every word in place, with reads
                                   back to back and the start moved by one ``clk``
                                   cycle each time, show both bits clear.
Core reset in each wait            A core reset of 20 cycles and one of a single
                                   cycle fall in each wait. A read in the first
                                   ``cfg_clk`` cycle after the long reset ends shows
                                   both bits clear. The host then restores the state
                                   as in the ``resets`` run.
=================================  ==================================================

Every run of the patched testbench also watches the register port's
handshake at each ``cfg_clk`` edge, as interface section 5 gives it:
``reg_ack`` rises only while ``reg_req`` is high, an ``ID`` or ``STATUS``
read is acknowledged in the cycle after the one that first samples its
request, and ``reg_ack`` falls in the cycle after the one that first samples
``reg_req`` low. Sign-off's mutant draw on revision 2 found a survivor in the
front end, the state match of ``ack_r``'s logic inverted, which delays both
edges of ``reg_ack`` by one cycle. Release 1.0's testbench allowed that
latency, and this check catches the mutant.

6.3 Mutants of the changed lines
--------------------------------

Sign-off's mutant draw covers the whole RTL and need not fall on the few
changed lines, so ``make eco-mutants`` applies a list of mutants of each line
that the RTL patch adds or changes (``eco/mutants.txt``). Each is applied to a
copy of the patched RTL, and it is caught when one of the sign-off runs fails
or hangs. The list has 86 mutants. Each operand of the ``rx_wait`` set and
clear conditions and of ``copy_finish`` is dropped and inverted, and so are
the terms of ``tx_wait``. Both resets are lost, every bit of the ``ID`` value
is inverted, and the width, order and padding of the status vector are
changed. The results are listed below.

=================================  =======  ==============================================
Outcome                            Count    Mutants
=================================  =======  ==============================================
Caught                             80
Proved equivalent, survive         5        ``~read_blocked`` or ``~line_blocked`` dropped
                                            from ``copy_miss``, ``~copy_read`` dropped from
                                            ``copy_finish``, and ``copy_run`` or
                                            ``~copy_read`` dropped from the expanded
                                            ``rx_wait`` clear
Listed miss, survives              1        the expanded ``rx_wait`` clear with
                                            ``copy_run`` inverted
=================================  =======  ==============================================

The five equivalent mutants are proved so by ``make proofs`` (section 5.1).
Line copy runs only during a step, when the sequencer serves no host access,
so ``read_blocked`` and ``line_blocked`` are low whenever ``copy_read`` is
high, and ``copy_read`` is never high while ``copy_run`` is high with no end
pending. The missed mutant clears ``rx_wait`` one ``clk`` cycle after line
copy ends instead of at its end. That cycle is seen at no port, and a read of
``STATUS`` lags the core by up to three ``cfg_clk`` cycles, so no read at the
interface can tell the two apart without a cycle count from the end of line
copy to a port event, which the specification does not give. It stays open
in ``signoff/pending`` under the key ``eco-mutants``, and ``make eco-mutants``
counts it as open.

The check is seen to fail: ``make eco-mutants-negative`` runs the same list
against release 1.0's testbench with only the ``ID`` and the script folder of
revision 2, and 31 mutants survive there.

7. Release 1.3
==============

7.1 Release runs
----------------

Release 1.3 is simulated from its patched copy (Specification, section 14.1),
made from revision 2's copy and ``lp/rtl.patch``. The locked testbench, as
revision 2's patch leaves it, runs unchanged with all 14 runs (``make
lp-sim``), and sign-off runs its 12 runs on the RTL, the synthesized netlist
and the final netlist. The four-state check runs on the patched RTL (``make
lp-xcheck``). A memory whose enables are low changes nothing, so no run can
see a gate that is open too often, and a gate that is closed when its port is
used shows only where a run uses that port in that cycle. The gates are
therefore checked by the proofs below.

7.2 Proofs
----------

The proofs of ``make proofs`` on release 1.3 are listed below. Each has a
negative twin in ``make proofs-negative`` that must fail.

==============================  ============================================  ==================================
Proof                           Passes when                                   Twin
==============================  ============================================  ==================================
Gate flags (``lp_gates.sby``)   on release 1.3's top, with the units cut to   each flag with one term dropped
                                free inputs, each port enable implies its     (15 twins), all fail
                                gate's flag in every cycle, for all 14 gates
Line flag (``lp_gates.sby``)    from a reset, the line memories' enables      part of the twins above
                                imply the line unit's ``memory_busy``, by
                                induction
Top miter (``lp_top.sby``)      with the four memory wrappers black-boxed in  the scan outputs tied, fails
                                both versions, every output and every common
                                wrapper input of release 1.3's top equals
                                revision 2's, by induction
Word miters                     each wrapper equals revision 2's in a freely  reads, or one register file
(``lp_wrap_word.sby``)          chosen word and in every read of it, with     port, outside the flag (5 twins),
                                the gate's latch kept, while each port        all fail
                                enable implies its flag (section 7.4)
Wrapper mutants                 the 13 wrapper mutants listed as equivalent   the 7 wrapper mutants that the
(``lp_wrap_word.sby``)          pass the word miter                           testbench catches, all fail
Busy flag terms                 from a reset, ``rx_read`` implies             4 twins, all fail
(``lp_line_busy.sby``)          ``rx_full``, ``copy_read`` implies
                                ``copy_run``, and the mutants that drop
                                either from ``memory_busy`` equal the line
                                unit (section 7.5)
==============================  ============================================  ==================================

The gate is taken as a clock enable in these proofs, which holds while its
enable meets the gate's setup and hold, and sign-off's timing checks that.
The word miters keep the gate's latch instead.
The top miter starts both versions with every flop at zero and steps both
clocks together, and both of its tops use release 1.3's inject and line
units, whose only change is the added ``memory_busy`` output.
The whole-memory wrapper miters of ``lp_memory.sby`` did not close.
SymbiYosys induction and PDR, Yosys ``equiv_induct`` (540 s) and ABC
``dsec`` (600 s) reached no depth on the 256x64 wrapper. The word miters of
section 7.4 close on all four wrappers, both with the gate's latch and with
the gate as a clock enable, as in the top miter. With them, the gate flags
and the top miter, release 1.3 is equal to revision 2 at its ports. This is
an argument over three proofs, not a single run.

The other direction holds only at the flags' grain. A gate is open in every
cycle of the phases that its flag names, whether or not the port is used in
that cycle. ``make lp-gate-measure`` counts both over the workload (345,150
cycles) with a monitor around the unchanged testbench. No port was used
with its gate closed. The counts are listed below.

====================  ===========  ===========
Gate                  Cycles open  Cycles used
====================  ===========  ===========
``lu``                23,295       17,379
``ybase``             4,136        1,430
``elim``              4,575        2,574
``coef``              10,523       3,650
``bstate0`` read      6,800        1,856
``bstate0`` write     6,656        944
``bstate1`` read      6,800        1,856
``bstate1`` write     6,656        944
``line0``             368          278
``line1``             380          290
``node0`` read        27,315       23,235
``node0`` write       24,879       6,720
``node1`` read        27,315       8,823
``node1`` write       24,879       6,756
====================  ===========  ===========

Section 7.6 shows the measure rejecting a damaged copy.

7.3 Mutants of the changed lines
--------------------------------

``make lp-mutants`` applies the mutants of each line that ``lp/rtl.patch``
adds or changes (``lp/mutants.txt``) to a copy of the patched RTL and runs
the testbench's runs on each, as for revision 2 (section 6.3). Every term of
every flag and of ``memory_busy`` is dropped, every flag is stuck at 1 and at
0, and in each wrapper the gate's enable and test input are stuck, the gate
is bypassed and a register file's two gates are swapped. The results are
listed below.

=================================  =======  ==============================================
Outcome                            Count    Mutants
=================================  =======  ==============================================
Caught by the testbench            67
Proved equivalent, survive         16       each flag and ``memory_busy`` stuck at 1,
                                            proved by the gate-flag proofs
Equivalent on reasoning, survive   13       a wrapper's gate enable or test input stuck
                                            at 1, or its gate bypassed
Caught by the gate-flag proof      1        the host read term dropped from
                                            ``node1_read_on``
Open, survive                      2        ``copy_read`` or ``rx_read`` dropped from
                                            ``memory_busy``
=================================  =======  ==============================================

The counts are those of ``make lp-mutants``, which follows the notes of
``lp/mutants.txt``. The 16 proved mutants keep each port enable's
implication, so the top stays equal to revision 2's, because the wrappers
are (section 7.4). The 13 counted on reasoning also pass the word miter of
section 7.4 on their own wrapper. No run makes a host read of node memory 1
outside the node phases, so only the proof catches the dropped host term.
The two open mutants are proved equivalent in section 7.5.

7.4 Wrapper proofs
------------------

Two further methods were tried on all four wrappers after the whole-memory
miters stalled. Both keep those miters' assumptions. The two wrappers start
with equal contents and read data, take the same inputs, and each port
enable implies its gate's flag.

The word miter (``lp_wrap_word.sby``) tracks one word of both macro models,
chosen by the solver through a free address that is held from the first
clock edge on, and the read data of every read of that word. It asserts
that the word is equal in both, and that the read data are equal while the
last read was of that word. Two wrappers that differ in some cycle differ
there in some word or in the data of a read of some word, and the proof
covers every choice of word, so it covers the whole wrapper. The tasks of
``make proofs`` keep the gate's latch and the memory array, and step the
clock as a free input (SymbiYosys ``multiclock``). The tasks of ``make
lp-wrap-enable`` take the gate as a clock enable and map the memory to
flops, as the other proofs of section 7.2 do.

The depth tasks (``lp_wrap_depth.sby``, ``make lp-wrap-depth``) run the
whole-memory miter of ``lp_memory.sby`` on copies of the wrappers and
models whose address ports and arrays are cut to 1, 2 and 3 bits. Nothing
else is changed. In that miter a word's next value depends only on its own
value, the shared inputs and whether the address selects it, and the read
data depend on the selected word. The induction step therefore splits into
one check per word, which is the same at every depth, and a copy of two
words already contains both of its cases (selected or not). The two-word
proof thus carries to any depth, and the 4- and 8-word proofs repeat it.

The runs are listed below. Each used 2 threads on the shared machine, and
the times are wall-clock.

=========================================  =============================  ========================  ==================
Method and wrappers                        Command                        Result                    Time
=========================================  =============================  ========================  ==================
Whole-memory miter, 256x64 only            earlier runs, section 7.2      no depth reached          stopped at 540 s
                                                                                                    and 600 s
Word miter with latch, all four            ``make proofs``                PASS, all four            1 to 6 s each
Word miter twins, flag misses reads or     ``make proofs-negative``       FAIL, all five            under 2 s each
one register file port
Word miter with clock enable, all four     ``make lp-wrap-enable``        PASS, all four            98 s (256x64),
                                                                                                    87 s (128x64),
                                                                                                    467 s (256x128),
                                                                                                    730 s (2048x39)
Whole-memory miter, 2, 4 and 8 words,      ``make lp-wrap-depth``         PASS, all 12              1 to 17 s each
all four
Same, flag free, 2 words                   ``make lp-wrap-depth``         FAIL, all four            under 2 s each
=========================================  =============================  ========================  ==================

The word miter also runs on each wrapper mutant of section 7.3 in ``make
proofs``. The 13 counted equivalent pass, and the 7 that the testbench
catches fail. The time of the whole-memory miter grows fast with the number
of words (the 256x128 copy took 1, 4 and 17 s at 2, 4 and 8 words), which
fits its failure at 256 words.

The register file task of ``lp_memory.sby`` never elaborated, because its
source also holds the single-port miter, which needs defines that only the
single-port tasks give. The earlier runs of that script covered the 256x64
wrapper only. The depth tasks read ``lp_memory.sv`` for the single-port
wrappers only, and give the register file a miter of its own.

7.5 Busy flag terms of the line unit
------------------------------------

The line unit's ``memory_busy`` is ``copy_run | copy_read | rx_full |
rx_read``. ``rx_read`` is set only by a grant of a full receive register,
and a grant needs the memory free of a read in flight, so no store can
empty the register in that cycle. ``copy_read`` is set only by a grant while
``copy_run`` is high, and the copy finishes only with no end pending and no
copy read in flight. So each read term implies another term, and dropping
it leaves the flag unchanged. ``lp_line_busy.sby`` proves this on release
1.3's line unit with every input free and a reset in the first cycle. The
mutant tasks compare each mutant with the unit from one common state after
the reset, with both lemmas asserted beside the miter. The runs are listed
below, all in ``make proofs`` or ``make proofs-negative``.

==================================  ======  ================================================  =======
Task                                Result  Shows                                             Time
==================================  ======  ================================================  =======
``rx_read_full``                    PASS    ``rx_read`` implies ``rx_full`` in every cycle    1 s
                                            after the first (induction closes at depth 1)
``copy_read_run``                   PASS    ``copy_read`` implies ``copy_run`` after a        1 s
                                            reset (induction closes at depth 4)
``memory_busy_rx_read_dropped``     PASS    every output and register of the mutant equals    10 s
                                            the unit's
``memory_busy_copy_read_dropped``   PASS    the same for the other mutant                     11 s
``rx_read_full_power_up``           FAIL    from a power-up state, ``rx_read`` can be high    1 s
                                            with ``rx_full`` low before the first edge
``copy_read_run_no_reset``          FAIL    without the reset the lemma fails at step 1       1 s
``memory_busy_rx_full_dropped``     FAIL    a mutant whose term is not covered differs        2 s
``memory_busy_copy_run_dropped``    FAIL    the same for ``copy_run``                         1 s
==================================  ======  ================================================  =======

The ``rx_read`` lemma needs no reset, since it holds after any one clock
edge, so its twin checks the first cycle as well. The unit's flops share
one clock, so the inject unit's clock gate only repeats states that these
runs reach, and the results hold behind the gate. Both mutants are
therefore equivalent to release 1.3 from the cycle after the reset, where
the line flag proof of section 7.2 also starts. The earlier undecided run on
the ``copy_read`` mutant checked the gate flag on the inject unit to depth
8, whereas ``copy_read_run`` needs induction of depth 4 on the line unit
alone.

7.6 Gate measure on a damaged copy
----------------------------------

``make lp-gate-measure-negative`` runs the measure of section 7.2 on a copy
of the patched RTL with ``lu_phase_subst_dropped`` of ``lp/mutants.txt``
applied, whose LU gate stays closed in the substitution phase while the LU
memory is read. The damaged design stalls, so the target only requires the
run to end with a verdict, and passes when the measure's check names the LU
gate. Both targets judge the table with ``lp/gate_measure_check.py``, which
also fails when a gate row is missing or cannot be read. The runs are
listed below.

================================  ===================================================================
Target                            Result
================================  ===================================================================
``lp-gate-measure``               passes, no port used with its gate closed, counts as in section 7.2
``lp-gate-measure-negative``      passes, the check fails on the damaged copy with ``lu`` used in 6
                                  cycles with its gate closed, and the bench stops on its watchdog
                                  (BENCH FAIL, 354,635 cycles)
================================  ===================================================================

8. Revision 3
=============

8.1 Runs
--------

Revision 3 is simulated from its patched copy (Specification, section 15.2),
made from release 1.3's copy with ``rev3/rtl.patch``, and its testbench is
revision 2's with ``rev3/tb.patch``. The patch raises the ID that the bench
checks, reads revision 3's scripts from ``tests/cases/rev3/`` and adds the
checks of ``LAST_WAITS`` to the ``waits`` run, so the design description
keeps its twelve runs. Each expected flag follows from what the bench drives:
a withheld line word of the last line end to be copied, or ``lx_tx_ready``
held low over a full transmit queue. The bench never reads an internal
signal. The cases of the ``waits`` run are listed below.

=====================================  ===========================================================
Case                                   Checked
=====================================  ===========================================================
No wait                                ``LAST_WAITS`` reads 0, also right after a step that waited
Receive wait, transmit wait, both      reads 1, 2 and 3
Short receive wait                     the withheld word is swept from 1 to 11 cycles after the
                                       step is accepted; the first late word (6 cycles) reads 1,
                                       while the ``STATUS`` read after ``step_done`` shows no wait
M1                                     ``step_start`` 0 to 11 cycles after a read of ``0x000A``
                                       is raised, each after a step that waited; a read that the
                                       core serves before the step's hold ends reads 1, and one
                                       held over the step reads 0
Refused step between two reads         the read after the refused step returns 0
Overrun                                a ``step_start`` while busy leaves the flags
Writes                                 0, all ones and ones in bits 31:2 are acknowledged and
                                       change nothing
Configuration reset                    the flags stay (the first read after it returns 3)
Core reset                             a reset in mid-wait clears the flags; the first read after
                                       resets of 20 cycles and of one cycle returns 0
One-cycle transmit wait                ``lx_tx_ready`` high in one chosen cycle of each step, one
(``respin/tb.patch``)                  cycle later a step, lets the last line word into a full
                                       queue; the first step one cycle longer than the free 304
                                       reads 2, the step before it reads 0
M1 at 2 and 3 cycles                   ``step_start`` 2 and 3 ``clk`` cycles after the core begins
(``respin/tb.patch``)                  a read of ``0x000A``, each after a line-copy wait, both
                                       read 1
=====================================  ===========================================================

The last two cases come with release 1.5 in ``respin/tb.patch``, applied
after ``rev3/tb.patch``. The bench finds the cycle B in which the core begins
a read from the ports alone: a step accepted in B + 1, B + 2 or B + 3 begins
line copy in B + 5, so it asks for its first source word 2, 1 or 0 cycles
later than a free step (Interface, section 4.5). Free steps raced against a
``LAST_WAITS`` read find the delay that gives B + 1, and the named cases add
one and two cycles to it with ``cfg_clk`` at the same phase. The one-cycle
case counts at the ports that the step took exactly one cycle more than with
``lx_tx_ready`` high a cycle earlier, since the last line word's entry into
the queue ends the step in the ``lines`` case (Specification, section 12.2).
The cases add 10.5 us of simulated time to the ``waits`` run (308.9 us in
all). A flag that needs two cycles of the wait bit fails the one-cycle case,
which the bench without the patch passes, and a clear at acceptance fails
the 2-cycle case. The 3-cycle case fails only where the register also reads
0 in the accepting cycle, since with the clear at acceptance the clear and
the capture fall on the same edge there.

``make rev3-sim`` runs release 1.0's runs and every other run of the copy's
design description, 14 in all, and ``make rev3-xcheck`` runs the four-state
check on the patched RTL. On revision 2's RTL the bench fails all 14 runs,
on the ID, and with the ID check lifted the ``waits`` run reports 31 errors,
one for each check that expects a flag set. Sign-off runs the twelve runs on
the RTL, the synthesized netlist and the ECO's final netlist.

The shortest receive wait that the design produces lasts 6 ``clk`` cycles,
so the short-wait case shows a word that is late by less than one
``cfg_clk`` cycle, and the one-cycle transmit wait shows a wait bit that is
high for exactly one ``clk`` cycle. A ``STATUS`` read polled back to back
through the short receive wait did catch it, so the bench checks that
``STATUS`` misses it only for a read after ``step_done``. The one-cycle
case observes that the word waited at least one cycle. That it waited no
more rests on the step one cycle earlier, which reads 0, and on the step's
end following the word's entry into the queue, which holds for the
``lines`` case and is checked there. The 3-cycle point is the next delay
with the same ``cfg_clk`` phase after the observed 2-cycle point, since at
the ports a step at B + 3 looks like one at B + 4.

8.2 Mutants of the changed lines
--------------------------------

``rev3/mutants.txt`` lists 77 mutants of the lines that ``rev3/rtl.patch``
adds or changes, and ``make rev3-mutants`` runs each against the copy's
bench and every run of its design description. 76 are caught. The mutant
that drops ``step_error`` from the flags' clear survives every run, because a
step is refused only while ``state_valid`` is low, which only a core reset
brings about, and the reset has already cleared both flags. Section 8.3
proves it equivalent.

8.3 Mutant of the flag clear
----------------------------

The mutant ``clear_step_error_dropped`` clears ``rx_late`` and ``tx_late``
only at a core reset and at ``copy_start``. ``rev3_waits.sby`` proves it
equivalent to revision 3 in two parts, both in ``make proofs``.

Task ``quiet`` runs on revision 3's top with the register port, both reset
synchronizers, the solve and refactorization units, the FMAs and the memory
wrappers cut, so that their outputs are free, and with ``scan_en`` free.
From a core reset in the first cycle it proves by induction that while
``state_valid`` is low or ``step_error`` is high, the sequencer is in
``S_IDLE`` or ``S_DONE`` with no phase start, the line unit and the branch
unit are at rest, and ``rx_wait`` and ``tx_wait`` are low. Task
``clear_step_error_dropped`` places ``step_seq`` beside the mutant with
every input free and shared, from a reset and then one common state. It
assumes only the waits part of that lemma and proves every output and
register of the two equal in every cycle, the flags included.

Every output of the sequencer is a register. As long as the two sequencers
have agreed before a cycle, both tops hold the same state in it, so the
waits of the mutant's top meet the assumption too. The mutant is therefore
equal to revision 3 at every port from the first cycle of a core reset on.
The only demand on the host is that core reset after power-up (Integration,
section 5). The units' clock gates are taken as clock enables, as in section
7.2, and the register port is cut, so its clock plays no part.

The runs are listed below, with the times of the last ``make proofs`` and
``make proofs-negative`` runs on this tree.

=========================================  ======  ==============================================  =====
Task                                       Result  Shows                                           Time
=========================================  ======  ==============================================  =====
``quiet``                                  PASS    the lemma on the top (induction closes at       3 s
                                                   depth 1)
``clear_step_error_dropped``               PASS    the mutant equals the sequencer (induction      15 s
                                                   closes at depth 1)
``quiet_no_reset``                         FAIL    without the reset the lemma fails at step 1     3 s
``clear_copy_start_dropped``               FAIL    the mutant without ``copy_start`` in the        44 s
                                                   clear, which the bench catches, keeps a flag
                                                   over the next step's copy (step 7)
``clear_step_error_dropped_free_waits``    FAIL    without the assumption, a wait in the cycle of  8 s
                                                   ``step_error`` sets the mutant's flag (step 3)
=========================================  ======  ==============================================  =====

The row of ``rev3/mutants.txt`` names these tasks, and ``make rev3-mutants``
still counts the mutant as a listed equivalent that survives the bench.

9. Release 1.5
==============

9.1 Runs
--------

Release 1.5 has revision 3's RTL unchanged (Specification, section 16.2),
so its function is verified as revision 3's, with the cases of
``respin/tb.patch`` in the ``waits`` run (section 8.1). ``make respin-sim``
runs the 14 runs of the copy's bench, and ``make respin-xcheck`` the
four-state check of its RTL. Sign-off runs the twelve runs of the design
description on the RTL, the synthesized netlist and the final netlist, with
coverage and mutants, and proves the final netlist equal to the synthesized
one.

9.2 Flow checks
---------------

The flow changes of release 1.5 have checks of their own, each seen to fail
on a bad input. They are listed below.

===============================  ===========================================  ===========================================
Target                           Passes when                                  Seen to fail on
===============================  ===========================================  ===========================================
``respin-residual``              no hold end under 30 ps at FF is read more   release 1.3's own timing of the same
                                 than 2 ps above sign-off by the ECO stage's  database, 12.0 ps above
                                 timing on release 1.3's final database       (``respin-residual-negative``)
``respin-residual-final``        the same on release 1.5's final database     (as above)
                                 and its sign-off run
``respin-wire-rc``               the generator writes the committed wire      (a comparison with the committed file)
                                 values anew
``respin-abstract``              outline and every pin shape of the           a copy with one pin shape changed
                                 abstract equal release 1.4's                 (``respin-abstract-negative``)
``respin-spares``                the 528 spare cells are placed and none is   release 1.4's DEF, with 16 used
                                 used                                         (``respin-spares-negative``)
===============================  ===========================================  ===========================================

The residual comparison stops when an end that sign-off reads under the
bound is missing from the router's listing, when a line of either listing
cannot be read, or when a listing is empty. The port-reference script
stops the stage where an input delay read back still names another register,
which a copy that set the delays with ``-add_delay`` showed
(``runs/r12_hold_reference.rst``).

10. Release 1.6
===============

10.1 Runs
---------

Release 1.6 changes the substitution engine (Specification, section 17).
``make ring-sim`` runs the 15 runs of the copy's bench, release 1.0's runs
under their own names and the copy's new ones, and every result is checked
against the reference model bit for bit. The budget run takes the place of
the ``pairs`` run in the design description, so that sign-off's bench keeps
twelve runs. It runs ``pairs`` as the plain test does, then resets the
design, loads ``hubs`` and runs it the same way, and fails when any plain
step takes more than 4,500 cycles or any refactorizing step more than
9,000. It prints its figures as ``budget_step_cycles`` and
``budget_refactor_step_cycles``, so that the workload's figures stay the
stated network's. The run fails on release 1.5's RTL, whose ``hubs`` steps
take 4,505 cycles each.

The budget cases come from ``model/cases_budget.c``. Only ``hubs`` is kept
in ``tests/cases/rev3``. ``make ring-budget`` writes the other seven into
the build folder and runs the budget test on each with release 1.5's and
release 1.6's RTL. ``make ring-unit`` runs the engine's unit test on the
patched engine, with its recorded full-rate cycles and its repeated cases,
and ``make ring-xcheck`` the four-state check of its RTL.

10.2 Review of the change
-------------------------

The RTL change was reviewed in simulation of the engine alone by one
reviewer who had no part in it (Design review, section 9). About 45,000
cases checked every voltage word, x and z in both node memories, the order
of the node memory writes, the use of every read and write port and the
park list, with core resets while rows were parked and a four-state run in
which the node memories' solution fields start unknown. No wrong value,
port conflict or deadlock was found. The two findings were a held-back flag
that outlived its pass, fixed, and cycle regressions on some shapes, listed
in the README's weaknesses.

10.3 Mutants of the changed lines
---------------------------------

``ring/mutants.txt`` lists 91 mutants of the lines that ``ring/rtl.patch``
adds or changes: the two constants moved both ways, each term of the park
conditions dropped, inverted or tied, the park write and the resume reads
disturbed, and the counters, pointers and timer compares moved by one.
``make ring-mutants`` runs each against every run of the copy's bench and
then runs the engine's unit test, with the recorded full-rate cycles of its
fixed cases (``tests/unit/subst/cycles_ring.txt``), on every mutant that the
bench leaves. The results are listed below.

=========================================  =======  ==========================================================
Outcome                                    Mutants  Note
=========================================  =======  ==========================================================
caught by the bench's runs                 63       scatter 35, budget 12, workload 7, waits 6, fulllist 3
caught by the unit test's results or       12       nine give wrong voltage words, hang or read outside the
its other checks                                    factors, three change the cycles of a repeated case or
                                                    exceed the stated case's bound
caught by the recorded cycles alone        8        the step cycles change and no result does
equivalent on a written argument           7        not proved
survives                                   1        ``suppress_held_dropped``, open in ``signoff/pending``
=========================================  =======  ==========================================================

Nine mutants that break results are caught by the unit test and missed by
the bench, since the bench's cases park few rows and reach few of the park
list's states. The recorded cycles tie the unit test to this design's
schedule, so a change to the engine's timing must record them anew. The
survivor drops the hold-back's guard against a first word that a resume
holds, which needs a fresh row with a stale pending flag, and no case
reaches that state. The run takes about 30 minutes and is not in CI.
