..
   ===========================================================================
   units.rst : unit boundaries and memory ownership
   ===========================================================================

==============================
emt_solver: unit boundaries
==============================

1. Conventions
==============

Every unit runs on its own gated copy of ``clk`` and has an active-high reset
``rst`` that is synchronous to ``clk``. The reset comes from the core reset
synchronizer. A unit outputs ``active``, which is high whenever it needs its
clock in the next cycle, and the top opens the unit's clock gate with
``active``, any of its start inputs, or the core reset. ``active`` includes
inputs that bring work outside a phase (``lx_rx_valid`` and ``tx_push`` for
the injection unit). In shift mode every gate is open.

A phase is started by a one-cycle ``*_start`` pulse from ``step_seq`` and ends
with a one-cycle ``*_done`` pulse from the unit. A unit drives its memory
ports only between its start and its done, except where stated.

Memory ports of a unit repeat the pins of the wrapper behind which the macro
sits, with the memory's short name as prefix. Read data is valid in the cycle
after the read enable. A write and a read in the same cycle to one address of
a 1R1W memory return the old word.

=========================  =====================================================================
Memory kind                Unit-side pins
=========================  =====================================================================
1RW (fakeram)              ``X_ce``, ``X_we``, ``X_addr``, ``X_wdata``, ``X_rdata``
1R1W (fakeregfile)         ``X_re``, ``X_raddr``, ``X_rdata``, ``X_we``, ``X_waddr``,
                           ``X_wdata``, ``X_wmask`` (only the node memories use the mask)
=========================  =====================================================================

Short names: ``lu``, ``ybase``, ``elim``, ``coef``, ``bstate0``, ``bstate1``,
``line0``, ``line1``, ``node0``, ``node1``. The top connects each memory to one
owner at a time, selected by ``step_seq``.

2. Memory ownership
===================

The owner of each memory in each phase is listed below. ``host`` is the host
access engine in ``step_seq``, which owns every memory between steps.

============  ==========  ===========  ==========  ===========  ===========  =========
Memory        line copy   refactor     injection   forward and  branch       idle
                                                   back         update
============  ==========  ===========  ==========  ===========  ===========  =========
lu            -           refactor     -           subst        -            host
ybase         -           refactor     -           -            -            host
elim          -           refactor     -           -            -            host
coef          -           refactor     inject      -            branch       host
bstate0/1     inject      -            inject      -            branch       host
line0/1       inject      inject       inject      inject       inject       inject
node0/1       -           refactor     inject      subst        branch       host
============  ==========  ===========  ==========  ===========  ===========  =========

The line memories belong to ``inject_unit`` at all times, because received
words are stored whenever they arrive. A host access to a line memory takes
both line memories for one cycle; the top raises ``line_blocked`` in that
cycle and ignores the unit's requests, which the unit then repeats.

Between phases, the node memories hold in both copies: the right-hand side b
(bits 63:32) after injection, and the solution x (bits 31:0) after back
substitution. Other fields are free for the owning unit.

3. Shared FMA
=============

The substitution FMA (``u_subst_fma``) is instantiated in the top and driven
by ``subst_engine`` in substitution and by ``refactor_seq`` in a
refactorization. Each driver has the FMA issue pins below with its own prefix
(``sfma_`` and ``rfma_``), and the top selects by phase.

=================  =====  ======  ====================================================
Pin                Dir    Width   Meaning
=================  =====  ======  ====================================================
``issue``          out    1       an operation enters the FMA in this cycle
``a, b, c``        out    32      operands
``bypass_a/b/c``   out    1       take the result on the bypass in place of the operand
``negate_a``       out    1       flip the sign of a (after the bypass select)
``negate_c``       out    1       flip the sign of c (after the bypass select)
``tag``            out    16      carried with the operation
``result``         in     32      result of the operation issued six cycles earlier
``result_valid``   in     1       that operation was issued
``result_tag``     in     16      its tag
=================  =====  ======  ====================================================

``fp_fma`` has the same pins without a prefix, in the opposite directions, plus
``clk`` and ``rst``. An operation issued in cycle ``t`` shows ``result`` in
cycle ``t + 6``, and an operation issued in cycle ``t + 6`` can take it
through a bypass select. ``fp_add`` has ``issue``, ``a``, ``b``, ``negate_b``,
``tag``, ``result``, ``result_valid`` and ``result_tag``, and shows its result
in cycle ``t + 4``.

4. Unit ports
=============

4.1 step_seq
------------

``step_seq`` holds the configuration registers, the step phase machine and
the host access engine. It exports the values below to the units.

=====================  ======  ===========================================================
Signal                 Width   Meaning
=====================  ======  ===========================================================
``node_count``         8       ``NODE_COUNT``
``branch_count``       9       ``BRANCH_COUNT``
``refac_row``          7       ``REFAC_ROW``
``lu_end``             12      ``LU_END``
``step_count``         32      ``STEP_COUNT``
``sw_sampled``         32      ``sw_state`` sampled at the accepted ``step_start``
``line_cfg``           16x18   per end: {active, delay[4:0], far_end[3:0], branch[7:0]},
                               end 0 in bits 17:0
=====================  ======  ===========================================================

It writes ``ROW_START`` in ``subst_engine`` through ``row_we``, ``row_addr[6:0]``
and ``row_wdata[10:0]``, and reads it through ``row_raddr[6:0]`` and
``row_rdata[10:0]``.

4.2 subst_engine
----------------

Inputs ``subst_start``, ``node_count``, ``lu_end``, the row table write and
read pins, and ``vout_ready``. Outputs ``subst_done``, ``active``, the ``sfma_``
pins, the ``lu`` and ``node0/1`` memory pins, and ``vout_valid`` and
``vout_data``. It also serves ``refactor_seq`` with the row table through
``rt_row[6:0]`` in and ``rt_start[10:0]``, ``rt_end[10:0]`` out (the end of
row 127, or of row ``node_count - 1``, is ``lu_end``). An end of 2,048 arrives
as 0, and the refactor sequencer walks a row modulo 2,048, which is exact
because no row holds 2,048 words.

4.3 refactor_seq
----------------

Inputs ``refac_start``, ``node_count``, ``refac_row``, ``sw_sampled``, the row
table pins ``rt_start`` and ``rt_end``. Outputs ``refac_done``, ``active``,
``rt_row``, the ``rfma_`` pins, and the ``lu``, ``ybase``, ``elim``, ``coef``
and ``node0/1`` memory pins. ``step_seq`` sets ``factors_valid`` and
``FACTORED_SW`` on ``refac_done``.

4.4 inject_unit
---------------

Inputs ``copy_start``, ``inject_start``, ``node_count``, ``branch_count``,
``step_count``, ``line_cfg``, ``line_blocked``, ``src_valid``, ``src_data``,
``lx_rx_valid``, ``lx_rx_data``, ``lx_tx_ready``, and the transmit queue pins
``tx_push`` and ``tx_word[63:0]``. Outputs ``copy_done``, ``inject_done``,
``active``, ``src_ready``, ``lx_rx_ready``, ``lx_tx_valid``, ``lx_tx_data``,
``tx_full``, ``inject_stalls[15:0]`` (stall cycles of the last injection), and
the ``coef``, ``bstate0/1``, ``line0/1`` and ``node0/1`` memory pins. The
transmit queue holds four words. Revision 2 adds the output ``rx_wait`` from
the line unit.

4.5 branch_unit
---------------

``branch_unit`` holds ``LANES`` instances of ``branch_lane`` (1 or 2) and
shares the coefficient memory between them. Inputs ``branch_start``,
``branch_count``, ``sw_sampled``, ``step_count``, ``line_cfg`` and
``tx_full``. Outputs ``branch_done``, ``active``, ``tx_push``, ``tx_word``,
and the ``coef``, ``bstate0/1`` and ``node0/1`` memory pins, and in revision 2
also ``tx_wait``. Lane 0 updates the even branches with ``bstate0`` and lane 1
the odd ones with ``bstate1``; with one lane, lane 0 updates all branches with
both memories.

4.6 reg_port
------------

``reg_port`` holds the front end on ``cfg_clk`` and the crossing. Its core
side gives ``step_seq`` a request with ``core_req``, ``core_we``,
``core_addr[15:0]``, ``core_wdata[31:0]`` and takes ``core_ack`` and
``core_rdata[31:0]``, as a four-phase handshake on ``clk``. It takes the
``STATUS`` bits from ``step_seq`` as levels and synchronizes them. In revision
2 ``status`` is nine bits wide and also carries ``rx_wait`` and ``tx_wait``.
