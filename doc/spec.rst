..
   ===========================================================================
   spec.rst : emt_solver specification and plan
   ===========================================================================

============================================
emt_solver: electromagnetic-transient solver
============================================

1. Design
=========

``emt_solver`` solves one subnetwork of the real-time power-system simulator
once per time step. The chip carries eight instances, one per subnetwork, and
the subnetworks couple only through transmission lines. A step injects source
currents, transmission-line history currents and branch history currents into
the right-hand side, solves the nodal admittance system by forward and back
substitution with stored LU factors, and updates every branch from the new node
voltages. When the switch-state word differs from the one the factors were made
for, the step first refactorizes the trailing block of the matrix that the
switches touch.

The block is hardened flat on ASAP7 as one level at 900 MHz (1.111 ns) at the
slow corner. It holds about 48,000 placed cells and ten SRAM macros.

Everything seen at the ports and registers is given in the interface
specification (Interface, sections 1 to 8). This document gives the arithmetic,
the data formats, the step sequence, the units and the physical plan.

2. Arithmetic
=============

All arithmetic is IEEE binary32 with the following rules. The reference model
(``model/``) implements them in integer arithmetic and is the golden result for
every operation.

2.1 Operations
--------------

Two operations exist. ``fma(a, b, c)`` is the exact value of a times b plus c,
rounded once. ``add(a, b)`` is ``fma(a, 1.0, b)``. A product ``mul(a, b)`` is
``fma(a, b, -0.0)``. Negating an operand only flips its sign bit and is exact.

2.2 Rules
---------

The rules below apply to every operation, in this order.

====  ==========================================================================
No.   Rule
====  ==========================================================================
1     An input with exponent field 0 is read as zero of its own sign.
2     Any NaN input, infinity times zero, and infinity minus infinity give the
      canonical NaN ``0x7FC00000``.
3     An infinite product or addend otherwise gives that infinity.
4     The exact result is rounded to 24 significant bits, to nearest even, with
      an unbounded exponent.
5     A rounded magnitude of ``2^128`` or more gives infinity of the result's
      sign.
6     A rounded magnitude below ``2^-126`` gives zero of the result's sign
      (flush to zero after rounding).
7     An exact zero sum is ``+0.0``, except that ``-0.0`` results when the
      product and the addend are both ``-0.0`` (or both negative zeros after
      rule 1).
====  ==========================================================================

Rule 7 follows IEEE 754 for round to nearest. A product of zero (rule 1 or a
zero operand) plus a nonzero addend returns the addend exactly.

2.3 Pivot reciprocal
--------------------

The reciprocal ``r = recip(d)`` of a pivot is formed from a seed and two Newton
iterations, each of two fused multiply-adds:

.. code-block:: text

   x0 = seed(d)
   e0 = fma(-d, x0, 1.0)
   x1 = fma(x0, e0, x0)
   e1 = fma(-d, x1, 1.0)
   r  = fma(x1, e1, x1)

For ``d`` with sign ``s``, exponent field ``E`` and fraction ``f[22:0]``, let
``j = f[22:16]`` and ``S = floor(2^18 / (257 + 2j))`` (513 to 1020). The seed
has sign ``s``, exponent field ``253 - E`` and fraction ``(S - 512) << 14``.
When ``E`` is 253 or more the seed is zero of sign ``s``. The table of ``S`` is
a constant of 128 entries of 10 bits.

3. Data formats
===============

Bit 0 is the least significant bit. Fields not listed are written as zero and
ignored on read. A node number is 7 bits (0 to 127) and a branch number 8 bits
(0 to 255).

3.1 LU word (``u_lu_mem``, ``u_ybase_mem``)
--------------------------------------------

The LU word is 39 bits wide.

=======  =======  ===========================================================
Bits     Field    Meaning
=======  =======  ===========================================================
31:0     value    FP32 value
38:32    column   column of the entry; the diagonal word holds its own row
=======  =======  ===========================================================

The factors of row ``i`` occupy the addresses from ``ROW_START[i]`` up to, not
including, ``ROW_START[i+1]`` (``LU_END`` for the last row). A row holds, in
this order: its L entries in ascending column order, its diagonal word, and its
U entries in ascending column order. The diagonal word holds the pivot
reciprocal ``r_i``. The U entries are stored scaled, as ``r_i`` times
``U[i][j]``. L has a unit diagonal, which is not stored.

``u_ybase_mem`` has the same layout and the same columns as ``u_lu_mem``. For
the rows of the trailing block (row ``REFAC_ROW`` onwards) it holds every word
of the row with its column, and in the columns of the trailing block the base
admittance reduced by the leading rows (their Schur complement), without any
switch, and zero at fill positions. A refactorization takes each word's column
from ``u_ybase_mem``, so the host must keep the columns of the block's rows
equal in both memories. Words of leading rows in ``u_ybase_mem`` are not read.

3.2 Elimination word (``u_elim_mem``)
-------------------------------------

The elimination list starts at address 0. It holds, for each row ``i`` of the
trailing block in ascending order, that row's patch and update operations
followed by one row-end word.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
6:0      node        UPDATE: pivot row k. PATCH: work-row column j
7        negate      PATCH: subtract the conductance instead of adding it
25:18    branch      PATCH: branch number of the switch
36:26    address     UPDATE: LU address of the scaled entry ``U'[k][j]``
38:37    op          0 UPDATE, 1 PATCH, 2 ROW_END, 3 reserved (as ROW_END)
=======  ==========  ========================================================

A field that its op does not use is ignored.

3.3 Coefficient word (``u_coef_mem``)
-------------------------------------

Branch ``k`` has its coefficient word at address ``k``. The word is 128 bits
wide.

=======  ===========  ========================================================
Bits     Field        Meaning
=======  ===========  ========================================================
31:0     conductance  companion conductance G; closed conductance of a switch
63:32    open         open conductance of a switch (switch type only)
70:64    node1        first node n1
71       ground1      n1 is ground (voltage +0.0, no injection)
78:72    node2        second node n2
79       ground2      n2 is ground
82:80    type         0 resistor, 1 inductor, 2 capacitor, 3 switch,
                      4 line end, 5 to 7 as resistor
87:83    switch       switch number, bit of ``sw_state`` (switch type only)
91:88    line         line end number 0 to 15 (line-end type only)
=======  ===========  ========================================================

The sign ``s`` of a branch is +1 for an inductor, -1 for a capacitor and a line
end, and 0 for the other types. A switch uses the closed conductance when its
bit of the sampled ``sw_state`` is 1, and the open conductance when it is 0.

3.4 Branch state word (``u_bstate_mem0/1``)
-------------------------------------------

Branch ``k`` has its state word in ``u_bstate_mem0`` at address ``k/2`` when
``k`` is even and in ``u_bstate_mem1`` at address ``(k-1)/2`` when it is odd.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
31:0     voltage     branch voltage of the last step
63:32    history     history current Ih for the next step
=======  ==========  ========================================================

3.5 Line words
--------------

A received line word (``lx_rx_data``) and a sent one (``lx_tx_data``) have the
same format. The sender addresses the receiver's line end and step slot.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
31:0     value       history current for the receiving line end
35:32    end         receiving line end 0 to 15
40:36    slot        step slot at the receiver: step number modulo 32
=======  ==========  ========================================================

``u_line_mem0`` holds line ends 0 to 7 and ``u_line_mem1`` line ends 8 to 15.
The word for end ``e`` and slot ``t`` is at address ``t * 8 + (e mod 8)``. A
stored word holds the value in bits 31:0 and a full flag in bit 32.

3.6 Source and voltage words
----------------------------

A source word (``src_data``, 48 bits) holds an injected current in bits 31:0
and its node in bits 38:32. A voltage word (``vout_data``, 64 bits) holds a
node voltage in bits 31:0 and its node in bits 38:32.

3.7 Node memories
-----------------

``u_node_mem0`` and ``u_node_mem1`` hold the same 128 words. Bits 31:0 hold the
solution (y during forward substitution, x after back substitution) and bits
63:32 the right-hand side (b, then z). The solution is written to both
memories, so that two node voltages can be read in one cycle. During a
refactorization the node memories hold the work row and the pivot reciprocals
instead; no solution is live then.

4. Step sequence
================

4.1 Order of operations
-----------------------

A step accepted at ``step_start`` samples ``sw_state`` and runs the phases
below in order. The results of every phase are those of the sequential
description given, with each operation applied in the order listed. The
hardware overlaps operations only where that gives the same bits.

======  ================  =====================================================
Phase   Name              Work
======  ================  =====================================================
1       line copy         For each line end ``e`` whose ``LINE_CFG[e]`` is
                          active, in the order 0, 8, 1, 9, and so on to 7,
                          15 (the two line memories alternate): wait
                          until the word of end ``e`` and slot
                          ``STEP_COUNT mod 32`` is full, write its value into
                          the history field of branch ``LINE_CFG[e].branch``,
                          and clear the full flag, leaving the value.
2       refactorization   Only when ``factors_valid`` is 0 or the sampled
                          ``sw_state`` differs from ``FACTORED_SW`` (section 5).
3       injection         For each of ``NODE_COUNT`` source words in arrival
                          order: ``b[node] = value``. Then for each branch
                          ``k`` from 0 to ``BRANCH_COUNT-1``:
                          ``b[n1] = add(b[n1], -Ih)`` unless n1 is ground, then
                          ``b[n2] = add(b[n2], Ih)`` unless n2 is ground. A
                          ground end still takes its issue slot.
4       forward           For each row ``i`` from 0 to ``NODE_COUNT-1``:
                          ``acc = b[i]``, then for each L entry ``(l, j)`` of
                          the row in stored order ``acc = fma(-l, y[j], acc)``.
                          Then ``y[i] = acc`` and ``z[i] = mul(r_i, y[i])``.
5       back              For each row ``i`` from ``NODE_COUNT-1`` down to 0:
                          ``acc = z[i]``, then for each scaled U entry
                          ``(u, j)`` of the row, from the last word of the row
                          down to the word after the diagonal,
                          ``acc = fma(-u, x[j], acc)``. Then ``x[i] = acc``,
                          sent on ``vout_`` as ``{i, x[i]}``.
6       branch update     For each branch ``k`` from 0 to ``BRANCH_COUNT-1``
                          the three operations below. The state word becomes
                          ``{h, v}``. A line-end branch whose line end is
                          active also sends ``{slot, far end, h}`` on
                          ``lx_`` (section 4.3).
7       done              ``STEP_COUNT`` increments; ``step_done`` pulses.
======  ================  =====================================================

The branch update of branch ``k`` with conductance ``G`` (section 3.3), sign
``s`` and stored history ``Ih`` is:

.. code-block:: text

   v = fma(V(n1), 1.0, -V(n2))      V of a ground end is +0.0
   i = fma(G, v, Ih)
   h = fma(s*G, v, s*i)             s = 0 gives fma(+0.0, v, +0.0)

The trapezoidal companion model gives ``i = G v + Ih`` and
``Ih' = s (G v + i)``. For a line end, ``h`` is the history current that the
far end will inject at the delay given in ``LINE_CFG``.

A row with no L entries has ``y[i] = b[i]`` and still forms ``z[i]``. A row
with no U entries has ``x[i] = z[i]`` unchanged, a negative zero included. A
node that receives no source word in a step keeps whatever its right-hand-side
field holds, which is not specified, so the host sends one word for every
node. The line copy finds a line end's branch through ``LINE_CFG``, and the
branch update finds the line configuration through the coefficient word's
``line`` field. The host keeps the two consistent, and no two active line
ends name the same branch, so the order of the line copy does not change its
result.

4.2 Stalls
----------

Phase 1 waits for a missing line word (section 4.3). Phase 3 waits for
``src_valid``. Phase 5 waits while ``vout_ready`` is low and its output queue
is full. Phase 6 waits while ``lx_tx_ready`` is low and its output queue is
full. Up to four voltage words can still wait in the output queue after
``step_done``. No phase has a time-out, so a neighbor that never sends or
never takes a word holds the step until a core reset.

In release 1.0 such a step shows to the host only as ``busy``. Revision 2
shows the two waits on a neighbor in ``STATUS``, bit 7 (``rx_wait``) for
phase 1 and bit 8 (``tx_wait``) for phase 6, as given in section 12.2. The
waits of phases 3 and 5 depend on the host's own streams and are not shown.

4.3 Transmission lines
----------------------

A line end ``e`` of this solver is described by ``LINE_CFG[e]`` (interface
section 4). Its outgoing word in step ``n`` carries slot
``(n + delay) mod 32`` and the far end's number, so that the far solver copies
it at the start of its step ``n + delay``. Delays of 1 to 32 steps are
supported. The host preloads the words for the first ``delay`` steps of each
line, with their full flags set, before the first step.

A received word is held in a receive register until its slot is free.
``lx_rx_ready`` is high only while that register is empty, so a word for a
slot that its step has not yet copied waits at the port. Line copy waits for
a slot that is not yet full. Together these rules let two solvers whose steps
take different times, for example when only one of them refactorizes, keep
every word of a delay from 1 to 32 steps. A word of a 32-step line sent in
step ``n`` targets the slot that step ``n`` has just copied. If it arrives
before that copy, it waits in the receive register, and words behind it wait
too, until the slot is free.

4.4 Accuracy
------------

The arithmetic is binary32 throughout, so the solution carries the condition
of the admittance matrix. In the stated case, closed switches of about 1e3 S
next to inductor companions near 1e-4 S give a solution within 0.2% of a
double-precision solve, with a componentwise backward error near 1e-7. The
host keeps the conductance spread of a subnetwork within what its accuracy
needs.

5. Refactorization
==================

5.1 Trailing block
------------------

The host orders the nodes so that every node that a switch touches lies in the
trailing block, rows ``REFAC_ROW`` to ``NODE_COUNT-1``. The block holds at
least one row. Only that block is
refactored. The leading rows' factors, the L entries of trailing rows in
leading columns and the U entries of leading rows in trailing columns do not
depend on any switch and are never rewritten. ``u_ybase_mem`` holds the
block's base admittance reduced by the leading rows.

5.2 Procedure
-------------

For each row ``i`` of the block in ascending order, with ``T = REFAC_ROW`` and
a work row ``w`` of 128 values:

======  =====================================================================
Step    Work
======  =====================================================================
copy    For each word ``a`` of row ``i`` in address order whose column ``c``
        is ``T`` or more: ``w[c] = ybase[a].value``.
list    For each elimination word of row ``i`` in list order. PATCH:
        ``w[j] = add(w[j], g)``, with ``g`` the switch's conductance for the
        sampled ``sw_state`` (negated when ``negate`` is 1). UPDATE:
        ``w[j] = fma(-w[k], u, w[j])``, with ``u`` and ``j`` the value and
        column of LU word ``address``.
pivot   ``r_i = recip(w[i])`` (section 2.3).
store   For each word ``a`` of row ``i`` in address order whose column ``c``
        is ``T`` or more: ``lu[a] = {c, mul(w[c], r_c)}`` if ``c < i``,
        ``{i, r_i}`` if ``c = i``, ``{c, mul(w[c], r_i)}`` if ``c > i``.
======  =====================================================================

The list must name, for each row, every update from the block's rows ``k < i``
with a nonzero ``L[i][k]``, ordered by ``k`` and then by column. An UPDATE's
LU word lies in row ``k``, which is stored before row ``i`` is reached. After
the last row ``FACTORED_SW`` takes the sampled ``sw_state`` and
``factors_valid`` is set.

5.3 Size of a refactorization
-----------------------------

The work grows with the stored words of the block, not with its square. With
``W`` words in the block's rows, ``Q`` patch and update words and ``m`` rows,
a refactorization costs about ``2 W + Q + m`` issue cycles plus the pivot
chains. Each row's pivot chain is four dependent operations (24 cycles) and a
seed cycle. Rows whose work does not depend on each other overlap their chains
in the refactor sequencer, so a block of independent pairs does not pay 38
cycles for every row. The reference model prints the predicted cycles of every
phase for each case, and the workload's ``FIGURE refactor_step_cycles`` is
checked against 9,000.

6. Units
========

6.1 Unit list
-------------

The units, their planned sizes and their sizes after synthesis and
placement of the frozen netlist are listed below. The counts are from the
clean layout run 20 (``runs/``): the synthesized netlist, and the placed one
with scan flops and repair buffers and without taps.

=============================  ======================  =======  ========  ========  ============================================
Unit                           Module                  Plan     Synth     Placed    Function
=============================  ======================  =======  ========  ========  ============================================
Branch-update lanes            ``branch_unit``,        17,000   14,474    15,184    one FMA each, three FMAs per branch
                               ``branch_lane`` x 2
Injection and line unit        ``inject_unit``         5,000    3,809     4,115     FP32 adder, scatter-add, line copy and queue
Substitution engine            ``subst_engine``,       11,000   13,577    14,104    one FMA, forward and back substitution,
                               ``u_subst_fma``                                      row table in registers
Refactor sequencer             ``refactor_seq``        6,000    6,730     7,152     copy, list replay, pivots, store
Sequencer, port, wrappers      ``step_seq``,           9,000    5,291     6,100     phase control, crossing, host access,
                               ``reg_port``, wrappers                               memory owner multiplexers
Total                                                  48,000   43,881    46,655
=============================  ======================  =======  ========  ========  ============================================

The routed final layout holds 49,003 standard cells without taps and fill,
2,348 more than at placement, which the clock tree and the hold and port
repair added.

The size limit of the sign-off configuration, ``cells = 96000``, is a ceiling
on the synthesized netlist. It is twice the estimate, because synthesis
settings alone move the count by about half, and it does not state the
planned size, which this table holds.

The lane count ``LANES`` is 2. One lane would remove about 6,400 cells and
leave the block near 40,000, further from the planned 48,000, and the branch
phase would take 788 cycles. Three lanes are not built, because the branch
state is split over two memories by branch parity. The substitution engine is
over its estimate mainly through the row table: 128 registers of 11 bits with
three read ports take about 6,600 cells.

6.2 Fused multiply-add
----------------------

``fp_fma`` has an operand stage and four arithmetic stages: multiply tree,
product add and alignment, add with leading-zero anticipation, and normalize
and round. An FMA issued in cycle ``t`` has its result on the bypass in cycle
``t + 6``, where an FMA issued in that cycle can take it as any operand. The
dependent-issue distance is therefore exactly six cycles, as the host's
schedule compiler assumes. ``fp_add`` in the injection unit follows the same
rules with a product of one.

6.3 Substitution engine
-----------------------

The engine reads one LU word per cycle. It runs up to six rows at once in
rotation, so that each row's accumulation returns to the FMA every six
cycles. A row whose next entry needs a solution value that is not yet written
waits in its slot. The row table (``ROW_START``) is held in registers of the
engine. Forward substitution ends row ``i`` at its diagonal word, writes
``y[i]`` and issues ``z[i] = mul(r_i, y[i])`` in the same slot. Back
substitution starts row ``i`` from ``z[i]`` and ends on its last accumulation.

From release 1.6 the engine can also park up to four rows in the node
memories, so that more than six long rows can accumulate side by side at the
end of a pass. A row is parked as its slot passes the head of the ring:
its accumulator is written to the solution field of ``u_node_mem0`` and its
first flag and next word address to the solution field of ``u_node_mem1``.
Neither field is read before the row ends, and both are overwritten by
``y[i]`` or ``x[i]``. Once the rows still to be handed out fit in the four
places, and while rows are parked, a row that issues in every turn is held
back for one turn every 30 cycles and parked, and the next row or the
longest-parked one takes its slot. A parked row comes back into an idle
slot, in place of a row that held a word at its last turn without issuing,
or in place of a row that is held back, in the order in which the rows were
parked. Each row still accumulates its words in stored order, so the
results are those of section 4.1. The oldest unfinished row never waits for
a value, so a parked row always comes back.

6.4 Branch lanes
----------------

Lane 0 updates the even branches and lane 1 the odd ones, each with its own
branch-state memory. Each lane interleaves six branches so that it issues an
FMA in every cycle. The branch phase issues in ``768 / LANES`` cycles for 256
branches, and the last results land 12 cycles after the last issue. Line words
leave in ascending branch order. A slot in a 16-word line queue is reserved
when a line-end branch is fetched, so a result never waits, and the words
then pass through the line unit's four-word transmit queue.

6.5 Injection unit
------------------

The injection unit reads the right-hand side, adds and writes it back with a
write address delayed by the adder's latency, as in the table access of "Study
on high performance architecture for multimedia processing LSIs" (section
2.2.3.5). On an address match it forwards the adder's result instead of the
stale memory word, so the order of accumulation into each node is that of
section 4.1. When a node's updates are closer than the forwarding reaches, the
issue stalls. The host orders the branches so that one node's updates are at
least four slots apart.

7. Cycle budget
===============

The budget below is for the stated case (128 nodes, 256 branches, 2,048 LU
words) with two lanes. The reference model predicts the same phases for every
case it writes, and the measured column comes from the unit tests and the
testbench's workload run on the model's stated network with release 1.6's
RTL. Releases 1.0 to 1.5 took 2,852 cycles to substitute and 3,943 for the
step.

=====================  ======  =========  ========================================
Phase                  Budget  Measured   Basis
=====================  ======  =========  ========================================
Line copy              20      20         16 line words, the two memories alternating
Injection              660     649        128 source words and 512 read-modify-writes
Injection stalls       140     0          the stated branch order spaces each node
Forward and back       2,176   2,845      1,920 LU entries and 256 diagonal words,
substitution                              with the stalls of dependent rows
Substitution stalls    300     (above)
Branch update          396     406        384 issue cycles, fetch lead and tail
Control                50      16
Total                  3,742   3,936      limit 4,500
=====================  ======  =========  ========================================

The substitution runs over its budget because 120 of the stated factors' 128
rows depend on the row before, with bands up to 15 wide, and a dependent row
waits for the six-cycle result of its predecessor. The model's cost model
predicts 698 stall cycles for these factors, against 300 budgeted. The step
still meets its limit with 564 cycles to spare.

Long rows at the end of a pass are served by the rows parked in the node
memories (section 6.3). A chain of 121 nodes with seven hub nodes tied to
node 4, whose hub rows hold about 120 L words each, takes 3,999 cycles for
a plain step, and one of 115 nodes with 13 hub nodes tied to node 56 takes
4,262. Without parking they took 4,505 and 4,507, since the seventh and the
thirteenth hub row started only when another ended and then accumulated
alone. The model's cost model rotates six slots without parking, so it
predicts 4,514 and 4,478 for them. Parking also moves the step time of other
shapes by a few percent either way, and the testbench allows a step an
eighth and 32 cycles over the model's prediction.

A step with a refactorization adds the cost of section 5.3. The stated block
(18 rows, 616 list words) takes 1,292 cycles and the step 5,229. The 64-row
block of 32 switches on separate node pairs, chained so that every row
depends on the one before, takes 2,762 cycles and its step 5,168. The limit is
9,000 cycles.

Both limits hold for factors whose U pattern is the transpose of the L
pattern, as those of every network of the documented branch types are.
Other factors are solved exactly, but their step time is not bounded. The
9,000-cycle limit holds for a trailing block of at most 64 rows, which the
nodes of 32 switches need. A larger block is refactorized exactly, but its
step time is not bounded.

8. Floorplan
============

8.1 Outline
-----------

The first outline was derived from the macro area and the expected placed
cell area at 54% utilization. Utilization is counted as placed cells with
taps plus macros, over the core, after placement and before the clock tree.
The figures of that first derivation are listed below.

==============================  ==========  ===================================
Item                            um2         Basis
==============================  ==========  ===================================
Three 2048x39 macros            10,161      20.33 x 166.6 um each
256x128 macro                   1,404       16.72 x 84.0 um
Four 128x64 register files      1,124       8.36 x 33.6 um each
Two 256x64 macros               1,404       16.72 x 42.0 um each
Macros                          14,094
Placed cells                    6,100       48,000 cells with scan flops and buffers
Core at 54%                     37,396      (14,094 + 6,100) / 0.54
Outline                         37,440      160.0 x 234.0 um, aspect 1.46
==============================  ==========  ===================================

The outline grows only in y, in rows of 0.27 um, and was re-derived from the
placement of the frozen netlist, whose cells, taps and macros take about
21,220 um2. The frozen outline is listed below.

==============================  ====================================
Item                            Value
==============================  ====================================
Core and die                    160.0 x 245.70 um (910 rows)
Area                            39,312 um2
Aspect                          1.54 (limit 1.3 to 1.6)
Utilization at placement        53.9% (54% within 0.5 point)
==============================  ====================================

8.2 Macro placement
-------------------

The macros follow the data flow. The three 2048x39 strips stand on the south
edge at the east side. Every pin face looks into a channel of at least 15 um
so that every row there gets taps, except the facing pins of ``u_ybase_mem``
and ``u_elim_mem``, which share a routing channel of 8.01 um that holds no
row. Rows are blocked in any gap under 1 um. The regions are listed below.

==========================  =================  ======================================================
Region                      x (um)             Contents
==========================  =================  ======================================================
Main region, y 0 to 167     0.00 to 91.00      substitution engine beside the LU pins, refactor
                                               sequencer, node memories at its west side, lanes
                                               with ``u_coef_mem`` and ``u_bstate_mem0/1`` further
                                               west
``u_lu_mem``                91.00 to 111.33    pins facing west
``u_ybase_mem``             111.33 to 131.66   mirrored, pins facing east, back to back with LU
Channel                     131.66 to 139.67   pin access of ``u_ybase_mem`` and ``u_elim_mem``
``u_elim_mem``              139.67 to 160.00   pins facing west into the channel
North band, y 167 to 245.7  0 to 160           step sequencer and register port at the west end,
                                               injection unit in the middle, line unit with
                                               ``u_line_mem0/1`` at the east end
==========================  =================  ======================================================

No register drives or captures the pins of ``u_ybase_mem`` and ``u_elim_mem``.
Their inputs come from the mux between the refactor sequencer and the register
port, and their read data feed the sequencer's fetch and copy logic and the
host read mux. At placement these pins have over 250 ps of setup slack, so
the refactor sequencer is placed in the main region and the channel was
narrowed to what pin access needs. The main region gained 13 um of width,
which raised the placed setup slack from +38.7 to +65.0 ps and cut the
signal wire by 2.2% (layout runs 18a and 18b).

8.3 Pins and grid
-----------------

Pins follow the edges of interface section 1. The ``lx_`` pins sit on the east
edge above the strips, and the scan pins on the south edge west of them. The
power grid has followpins on M1 and M2, a mesh on M5 and M6 at a 5.40 um
pitch, M7 straps every 10 um, and top straps on M8 and M9 every 20 um that
are the block's supply pins. Signals route on M2 to M7. The memories' M4
rails join the M5 mesh where it crosses them.

The drop limit of 2.5% per rail is the block's share of the chip's budget.
Sign-off's ir check measures the static drop on each rail with the power of
the workload's activity, fed from the M9 straps. The clean run measured
1.83% on VDD and 1.79% on VSS at 58.15 mW. An earlier vectorless
estimate (86.8 mW, every net at the default activity, memories at 3 mW for
each 2048x39 macro, 2.5 mW for the 256x128 macro and 1.5 mW for each other
macro) read 2.52% on VDD on the layout of run 17, so the mesh keeps some
margin only at the workload's power. A 2.7 um M5 pitch read 1.65% for that
estimate in a trial of the grid alone and is the change to make if the
chip's activity turns out higher.

9. Clocks, resets and test
==========================

The core clock enters at the southwest corner. A root buffer at the pin
drives the trunk straight to a split buffer at the mean place of the main
region's sinks, which feeds a tap there and a tap in the north band. The
trunk is routed at 0.12 um on M4 and M5 and 0.16 um on M6 and M7 with double
spacing, a fifth of the plain wire's resistance, so its 190 um need no
repeater. The north tap serves ungated registers close to the split, so pad
buffers in front of it hold its mean arrival within 12 ps of the main tap's.
The tree builder works below the taps and below each unit's clock gate, and
SRAM clock pins join the register tree through leaf buffers of their own.
Clock buffers, inverters and gates are LVT or SLVT from the first run and
stay so through Vt recovery, and clock wires are estimated on M5 and M6. The
insertion-delay budget is listed below, with the figures of the clean run.

==========================  ======  ===========  ==========================================
Part                        Budget  Measured     Basis
==========================  ======  ===========  ==========================================
Trunk                       110     111.5        pin to the main tap's output
Tree and clock gate         195     192.8        tap to the latest register
Margin                      40      45.7
Total                       345     304.3        limit 350; skew 50.8 ps, limit 80
==========================  ======  ===========  ==========================================

The measured column is the own clock check's, at SS with the sign-off run's
parasitics, on the final layout of runs 19 and 20. At FF the insertion is
207.4 ps and the skew 33.7 ps.

The project's figure is the latest clock arrival at any register or memory
clock pin, counted from the clock's arrival at its port, at SS with the
late derate of 5% and the parasitics of the sign-off run. Sign-off's
``clock_latency`` is the mean arrival at the registers, the reference of the
port budgets, so it lies below the project's figure by the spread of the
tree. On the final layout the latest register comes 24.6 ps after the mean.
The two means differ as well, 279.7 ps in the project's check against
258.9 ps in sign-off's (302.7 and 280.3 ps on run 17). The project's check
takes the late arrival with the SDC's 5% late derate, which accounts for
about 13 ps of that gap, and the rest was not traced.

Registers on port paths stay within 56 ps (5% of the period) of the mean
arrival. ``cfg_clk`` clocks only the register port's front end.

Each reset pin is sampled by a two-stage synchronizer in its own domain, and
the domain's logic takes a synchronous reset from it. Every flop but the
synchronizers' is a scan flop. Eight chains are stitched by location after a
first placement, seven on ``clk`` and one on ``cfg_clk``, and no chain ends on
a synchronizer's first stage. Clock gates (``clock_gate``, around the kit's
ICG, test enable on ``scan_en``) stop each unit's clock when it is idle.
Revision 2 keeps these rules (section 12.5).

10. Constraints
===============

Constraints are written by mode, clock and interface, in ps for ASAP7, and
checked at SS (0.63 V, 100 C) and FF with 5% derates on cells and nets. The
clocks of each mode are listed below.

======  ===========  =========  ==================  =================
Mode    Clock        Period     Setup uncertainty   Hold uncertainty
======  ===========  =========  ==================  =================
func    ``clk``      1,111 ps   33.4 ps             10 ps
func    ``cfg_clk``  5,000 ps   150 ps              10 ps
shift   both         10,000 ps  300 ps              10 ps
======  ===========  =========  ==================  =================

The hold limit is 0 ps of slack in every mode and corner. The 10 ps hold
uncertainty is already in the constraints, so it is no slack floor, and no
table of this specification adds it to the limit.

Port delays count from the mean clock arrival at the registers: 600 ps for
``lx_``, 500 ps for ``src_`` and ``vout_``, 400 ps for ``step_`` and ``sw_``
on ``clk``, and 2.0 ns for ``reg_`` on ``cfg_clk``, with a minimum of 0 ps.
Scan ports use 3.0 ns in shift. Crossings between the clocks are bounded by
one core period with ``set_max_delay`` and have no hold check.

Each mode holds six path exceptions, and the functional mode also holds
``scan_en`` at 0 by case analysis, 13 exceptions in all. The endpoints that
each one covers on the final layout are listed below, as counted by
``make exceptions`` (``flow/exception_paths.tcl``) on the layouts of runs 17
and 19, which gave the same counts.
The counts equal the coverage that sign-off records for each statement.

======================================  ======  ==========  ======================================================
Exception                               Mode    Endpoints   Endpoints covered
======================================  ======  ==========  ======================================================
``set_max_delay`` from the resets       both    2           first stage of the two reset synchronizers
``set_false_path -hold``, resets        both    2           the same two pins
``set_max_delay`` ``clk`` to            func    40          ``cfg_clk`` synchronizer first stages (8) and the
``cfg_clk``                                                 held read-data registers ``reg_rdata`` (32)
``set_max_delay`` ``cfg_clk`` to        func    51          ``clk`` synchronizer first stages (2) and
``clk``                                                     ``u_step_seq`` ``addr_r``, ``data_r``, ``we_r`` (49),
                                                            which take the held request registers
``set_false_path -hold``, crossings     func    40, 51      the same pins as the two bounds above
``set_max_delay`` ``clk`` to            shift   128         the 40 functional pins and the scan enables of the
``cfg_clk``                                                 88 ``cfg_clk`` scan flops
``set_max_delay`` ``cfg_clk`` to        shift   9,110       the 51 functional pins, the scan enables of the
``clk``                                                     9,054 ``clk`` scan flops and of the 5 clock gates
``set_false_path -hold``, crossings     shift   128, 9,110  the same pins as the two bounds above
``set_case_analysis 0`` on ``scan_en``  func    9,142       scan enables of every scan flop, held still
======================================  ======  ==========  ======================================================

Sign-off adds the coverage of each statement in each mode, which gives
18,666 of 47,759 timed endpoints in run 17 (both also summed over the two
modes). Without repeats the exceptions cover 9,240 endpoints, and only 93
in the functional mode. None is a blanket. The reset exceptions start only at
the two reset ports. The crossing exceptions name a clock pair that meets in
the functional mode only at the synchronizers and the held registers of the
register port. In shift mode ``scan_en`` carries input delays on both clocks,
so every scan enable becomes a crossing endpoint. Those pins keep their setup
check on ``clk`` and their hold check from ``clk``, and only the launch from
``cfg_clk`` is bounded at one core period without a hold check.

The counts above are those of release 1.0. Revision 2 adds endpoints to four
of the exceptions without changing any statement (section 12.8).

11. RTL freeze
==============

The RTL was frozen at commit ``d94584f``, after the first full pass of
synthesis, placement, routing and sign-off called for no change to it. The
testbench reaches 99% of its lines and branches, the first draw of mutants
catches 29 of 30, and the three draws tried all pass both bars. A later
change to the RTL needs a reason from a report, a review or a failing test.
Revision 2 changes the RTL as an ECO on the frozen release, for the reason
given in section 12.1.
The outline was re-derived once after the freeze, for the frozen netlist's
placed area, and is frozen with it: core and die of 160.0 x 245.70 um (910
rows), 39,312 um2, aspect 1.54 (section 8.1).


12. Revision 2
==============

12.1 Reason
-----------

The eight solvers of the chip are coupled through transmission lines, and no
phase of a step has a time-out (section 4.2). A step that waits on a neighbor
shows to the host only as ``busy`` in release 1.0. It waits in phase 1 when
line copy needs a line word that has not arrived, and in phase 6 when the
branch update holds a line word for a full transmit queue while
``lx_tx_ready`` is low. The chip's host then cannot find which instance waits
on which neighbor. Revision 2 adds two ``STATUS`` bits that show these waits.
No port, memory or cycle count of any step changes.

12.2 Identification and status
------------------------------

The registers that differ between the revisions are listed below.

==============  ==============  ===============================================
Register        Release 1.0     Revision 2
==============  ==============  ===============================================
``ID``          ``0x454D5401``  ``0x454D5402``
``STATUS`` 7    reads 0         ``rx_wait``, line copy waits for a line word
``STATUS`` 8    reads 0         ``tx_wait``, the branch update holds a line
                                word for a full transmit queue
==============  ==============  ===============================================

Each new bit is a register in the unit that waits, clocked by that unit's
gated ``clk``. The register port reads it through the same two-stage
synchronizer on ``cfg_clk`` as bits 0 to 6 and captures it in ``reg_rdata``,
so a read may lag the register by up to three ``cfg_clk`` cycles. The register
itself follows its condition one ``clk`` cycle late. The two registers are
listed below.

===========  ===============  ===================================  ===================================
Bit          Unit             Set                                  Cleared
===========  ===============  ===================================  ===================================
``rx_wait``  ``line_unit``,   in the ``clk`` cycle after a         at the ``clk`` edge that ends line
             in the           line-copy read finds an active       copy, the edge at which
             injection unit   end's slot without its word (full    ``copy_done`` rises, one cycle
                              flag clear)                          before the step leaves phase 1
``tx_wait``  ``branch_unit``  in the ``clk`` cycle after a cycle   in the ``clk`` cycle after a cycle
                              in which the unit holds a line word  in which the unit holds no line
                              for the transmit queue while the     word or the queue has room
                              four-word queue is full
===========  ===============  ===================================  ===================================

A later copy of the late word does not clear ``rx_wait``, so with several late
words it stays high until the last of them has been copied and line copy has
ended. A step whose words are all in the line memories when line copy reads
their slots never sets it.

``tx_wait`` follows the transmit queue from cycle to cycle. When the neighbor
takes a word from the full queue, ``tx_wait`` is still high in the next cycle
and low from the cycle after, unless the queue has filled again, so a neighbor
that toggles ``lx_tx_ready`` can make it alternate. The branch update ends only
after its last line word has entered the transmit queue. ``tx_wait`` is
therefore low once the branch update has ended, even while up to four words
wait in the queue after ``step_done``.

A read can show a wait that ended up to three ``cfg_clk`` cycles before it,
and a wait shorter than about one ``cfg_clk`` cycle may show in no read. A step
that a neighbor holds for good shows its bit in every read. At the end of a
step both bits are low at least three ``clk`` cycles before ``busy`` falls.

The effect of each reset on the two bits is listed below.

===================  ==========================================================
Reset                Bits 7 and 8
===================  ==========================================================
core reset           Both registers clear at the end of the first ``clk`` cycle
                     of the reset, since every unit's clock gate opens during a
                     core reset, and stay 0 through and after it. A read whose
                     sample falls in that first cycle can show ``core_reset``
                     beside the old value. Every later read returns 0, while
                     bit 0 can still read 1 for up to three ``cfg_clk`` cycles
                     after the reset ends.
configuration reset  No change. The synchronizer and ``reg_rdata`` have no
                     reset, so a wait that lasts through the reset still reads
                     1 afterwards.
===================  ==========================================================

12.3 ECO rules
--------------

Revision 2 is made as a functional ECO on release 1.0 under the rules below.

* The frozen RTL, testbench, constraints, design description and flow scripts
  are not edited. The flow therefore still rebuilds release 1.0's database,
  with a final DEF byte-identical to the release's.
* The RTL and testbench changes are patches in ``eco/``, which the build
  applies to a copy under ``build/eco/src``. The copy's design description
  names the copied files, so that sign-off reads the patched RTL and
  testbench.
* The layout change is a script that starts from the released routed
  database of the final mix. The patched RTL is not taken through the flow
  again, because synthesis changes gate and net names throughout the design
  and every cell would move.
* Revision 2 has its own sign-off configuration with the same locked limits,
  a ``[frozen]`` table and its own targets (section 12.6).

12.4 Layout steps
-----------------

The layout ECO runs as the scripted stages below, from release 1.0's
final-mix database.

====  ==============  ==========================================================
Step  Stage           Work
====  ==============  ==========================================================
1     synthesis       The patched RTL is synthesized with release 1.0's script
                      and settings.
2     selection       The equivalence checker compares the released and the
                      patched netlists register by register. It names the
                      points that differ (``reg_rdata`` bits 0 and 1) and the
                      six registers that have no partner. The points whose
                      logic reads a new register join them (``reg_rdata`` bits
                      7 and 8 and the new synchronizer stages).
3     cone copy       The fan-in logic of those ten points is copied from the
                      patched netlist into the database, with registers matched
                      by name. Buffers inside a cone are left out. Released
                      gates that nothing reads any more are removed.
4     sharing         A copied inverter or buffer on a released net is replaced
                      by a net of the same value in that net's buffer tree,
                      where one has 150 ps of setup slack and reaches no output
                      port. A register output that reaches a port feeds its new
                      loads through one buffer beside the register.
5     clocks, scan    Each new register joins the leaf of a released register of
                      its clock (section 12.5).
6     placement       Fill is cleared around each new cell's target, only the
                      new cells are legalized, and the gaps are filled again.
7     routing         Global routing of the touched nets in the same session,
                      then detailed routing.
8     repair          Timing, slew and capacitance are reported after
                      extraction. The run needed no repair cell.
9     outputs         DEF, netlist and GDS.
====  ==============  ==========================================================

A structural comparison of the two netlists cannot find the change, since
synthesis of the patched RTL rebuilt the logic of 6,267 endpoints without
changing their function. The selection therefore rests on the equivalence
report, and sign-off's equivalence check proves the ECO netlist equal to the
patched netlist at every register, output and macro pin.

Each new cell is aimed at the mean place of the cells on its nets. A cell
that reads only released nets goes beside their drivers, and the new bits of
a widened register bus go beside its released bits. The layout carries no
spare cells, so the change cannot be made in metal alone. It uses new cells
on the base layers, and the base masks change with the metal masks.

12.5 Scan and clocks
--------------------

``rx_wait`` and ``tx_wait`` are scan flops, each joined into the nearest of
the seven chains of ``clk``. Every flop but the synchronizers' stays a scan
flop, as in release 1.0 (section 9), and the floorplan check, which accepts a
plain flop only as a synchronizer stage, still passes. The four new
synchronizer stages stay plain flops like bits 0 to 6 beside them, because
release 1.0 keeps all of its 24 synchronizer flops plain, those of the reset,
request, acknowledge, configuration-reset and status synchronizers (Design
review, finding R16). The ``cfg_clk`` chain therefore keeps its 88 flops, and
the chains of ``clk`` grow by two flops between them. The scan flush must
still pass through every chain.

``rx_wait`` is clocked by the injection unit's gated clock and ``tx_wait`` by
the branch unit's. Each register changes only while its gate is open.
``rx_wait`` is high only while line copy runs, which keeps the injection unit
active, and ``tx_wait`` only while the branch update runs. Both gates open
during a core reset, which therefore reaches both registers. The new flops
are connected to existing leaves of the ``clk`` and ``cfg_clk`` trees, and no
clock cell is added, moved or resized. The router redraws a leaf that gains a
sink, which moves its other sinks' arrival by a few ps, so a leaf none of
whose registers reaches an output port is taken before a nearer one.

12.6 Targets
------------

The own targets of the ECO, checked by the sign-off configuration of revision
2, are listed below.

==================  ============================================================
Target              Bound
==================  ============================================================
Start cells         none moved
Added cells         at most 100 (estimate in section 12.7)
Record              added, removed and resized cells and rerouted nets, listed
Frozen              ports, pins, pin order, outline, placement and clock tree,
                    with exceptions only for what the change adds or removes
Equivalence         ECO netlist proved equal to the patched RTL's synthesized
                    netlist
Sign-off            SIGNOFF PASS for revision 2, own checks included (scan
                    flush, four-state, clock insertion and skew, Vt mix and
                    floorplan) on the ECO database
Release 1.0         still rebuilt byte-identical, and still SIGNOFF PASS
==================  ============================================================

The except list of the ``[frozen]`` table names only what the change adds or
removes, with the reason. For revision 2 these are the six new registers,
which join the clock tree as new sinks, and the eight released gates that fed
only the old next state of ``reg_rdata`` bits 0, 1, 7 and 8. The crossing
entry of the status synchronizer names ``rx_wait`` and ``tx_wait`` beside the
release's sources.

12.7 Size of the change
-----------------------

The bound on added cells follows from the patched netlist. The fan-in logic
of the ten changed points holds 53 gates beside the 6 new flops, and the ECO
adds no gate that this logic lacks. With a buffer for each of the few
register outputs that reach a port, and up to 16 hold or repair buffers, the
change stays below 80 cells, so the sign-off bound of 100 leaves a margin of
at least 20. The ECO run's own count is given in the run record and the
README.

12.8 Timing exceptions
----------------------

The crossing exceptions name clock pairs, not pins, so they cover the new
crossings without a change to the constraints. The exceptions of section 10
whose endpoints change are listed below, as ``make exceptions`` counted them
on the ECO layout. Each crossing bound counts the pins of its
``set_max_delay``, which its hold false path shares. Exceptions not listed
keep their counts.

==============================  ======  ===========  ==========
Exception                       Mode    Release 1.0  Revision 2
==============================  ======  ===========  ==========
``clk`` to ``cfg_clk``          func    40           42
``clk`` to ``cfg_clk``          shift   128          130
``cfg_clk`` to ``clk``          shift   9,110        9,112
case analysis on ``scan_en``    func    9,142        9,144
==============================  ======  ===========  ==========

The two new first stages add to the bound from ``clk`` to ``cfg_clk`` in both
modes. The scan enables of ``rx_wait`` and ``tx_wait`` add to the shift-mode
bound from ``cfg_clk`` and to the case analysis. Without repeats the
exceptions cover 9,244 endpoints, against release 1.0's 9,240.


13. The 1.0 GHz grade
=====================

13.1 Definition
---------------

The 1.0 GHz grade (release 1.2) is revision 2 with ``clk`` at 1,000 ps. Its
RTL and testbench are revision 2's, made from the frozen release 1.0 files
and the patches in ``eco/`` without change, so every register, status bit
and cycle count is that of release 1.1. At chip level the grade is a drop-in
for release 1.1. It keeps the outline of 160.0 x 245.70 um, the pins and
their order, the supply pins and the power grid.

A step takes the same number of cycles as in release 1.1, so its time falls
with the period. The cases of section 7 are listed below.

==========================  ======  ======  ===========  ===========
Case                        Cycles  Limit   At 1,111 ps  At 1,000 ps
==========================  ======  ======  ===========  ===========
Plain step, stated case     3,943   4,500   4.38 us      3.94 us
Step with refactorization   5,236   9,000   5.82 us      5.24 us
64-row block step           5,168   9,000   5.74 us      5.17 us
==========================  ======  ======  ===========  ===========

13.2 Implementation
-------------------

The grade is a new implementation of revision 2's RTL, not an ECO. The RTL
is synthesized at the grade's period with the release's synthesis script.
Floorplan, power grid, scan, placement, clock tree, routing, repair and Vt
recovery then run with the release's layout scripts and the grade's settings,
in a build folder of their own (``build/grade``). The macro placement,
channels and clock trunk of release 1.0 (sections 8 and 9) are the starting
point, and a change to any of them needs a path or congestion report as its
reason. The pins stay where release 1.1 has them: the floorplan copies
every pin's layer, centre and size from release 1.0's floorplan, which
release 1.1 kept, instead of placing them. The grade's design
description gives the testbench the grade's period, because the power check
runs the workload at the period of the constraints.

The settings in which the grade differs from release 1.0 are listed below,
by stage. Every other setting, the placement density and the clock tree's
skew bound among them, is the release's.

============================  ==========================  ====================================
Stage                         Release 1.0                 1.0 GHz grade
============================  ==========================  ====================================
Synthesis, constraints        ``func.sdc``, 1,111 ps      ``func_1ghz.sdc``, 1,000 ps
Floorplan, pins               placed                      copied from release 1.0's floorplan
ECO repair after finish       not run                     hold margin 12 ps, ends that miss it
Vt recovery, start and floor  finished layout, hold 0 ps  ECO layout, hold 10 ps
Clock check, port registers   56 ps                       50 ps
============================  ==========================  ====================================

The ECO stage came in because the finished layout of run 24 held only
+8.2 ps of hold at FF on the router's extraction, under the flow's 10 ps
margin, which the route stage meets on global-route parasitics alone. Its
2 ps beyond the margin covers the gap to sign-off's extraction.

Releases 1.0 and 1.1 must still rebuild byte-identical from the same
checkout.

13.3 Clocks and constraints
---------------------------

The functional mode of the grade is constrained by
``constraints/func_1ghz.sdc``, which differs from ``constraints/func.sdc``
only in the period and the setup uncertainty of ``clk`` (3% of the period).
The shift mode keeps ``constraints/shift.sdc``. The clocks of each mode are
listed below.

======  ===========  =========  ==================  =================
Mode    Clock        Period     Setup uncertainty   Hold uncertainty
======  ===========  =========  ==================  =================
func    ``clk``      1,000 ps   30 ps               10 ps
func    ``cfg_clk``  5,000 ps   150 ps              10 ps
shift   both         10,000 ps  300 ps              10 ps
======  ===========  =========  ==================  =================

The port budgets of section 10 are kept in absolute time, counted from the
mean clock arrival at the registers with a minimum of 0 ps. Part of each
outside budget is wire at chip level and the difference between the clock
arrivals of two instances, and neither becomes shorter in a faster grade.
A line link between two solvers gets the outside budget less the sender's
inside share. At 900 MHz that is 600 - 477.6 = 122.4 ps. Budgets scaled with
the period (540 ps for ``lx_``) would leave 540 - 430 = 110 ps, so a link of
115 ps that works at 900 MHz would fail at the grade while both instances
pass their own sign-off. With the absolute budgets the link keeps
600 - 370 = 230 ps.

The block's own share of a port path is the period less the outside budget
and the setup uncertainty. The shares are listed below.

================================  ===========  =======  ===========  ==========
Interface                         Clock        Outside  Release 1.0  1.0 GHz
================================  ===========  =======  ===========  ==========
``lx_`` line exchange             ``clk``      600 ps   477.6 ps     370 ps
``src_``, ``vout_`` streams       ``clk``      500 ps   577.6 ps     470 ps
``step_``, ``sw_`` control        ``clk``      400 ps   677.6 ps     570 ps
``reg_`` register port            ``cfg_clk``  2.0 ns   2.85 ns      2.85 ns
``scan_``, shift mode             both         3.0 ns   6.7 ns       6.7 ns
================================  ===========  =======  ===========  ==========

Every ``clk`` port path loses 107.6 ps of its share. The worst paths of
release 1.0 run from ``lx_tx_ready`` through its decode to the line unit's
transmit queue and held 26.4 ps of slack, so they took
477.6 - 26.4 = 451.2 ps. At 370 ps they must become 81 ps, or about 18%,
shorter. In the same way a register-to-register path of release 1.0 with
less than 107.6 ps of setup slack at SS fails at the grade unless it is made
faster.

The crossings between ``clk`` and ``cfg_clk`` and the paths from the two
reset pins to their first synchronizer stage stay bounded by one core period,
now 1,000 ps, without a hold check. The other exceptions of section 10 are
unchanged. ``clk`` runs 5.0 times as fast as ``cfg_clk``, against 4.5 times
in release 1.0, well above the register port's lower bound of 1.75
(Interface, section 6).

13.4 Fused multiply-add and bypass
----------------------------------

The host's schedule compiler assumes a dependent-issue distance of six
cycles, so the grade keeps the pipeline of ``fp_fma`` (section 6.2). Each of
the six cycles below must close in 1,000 ps, from the issue cycle, in which
a result on the bypass enters the input register, to the normalize and round
stage.

=====  =========================  ==================================================  ==========
Cycle  Stage                      Logic                                               Register
=====  =========================  ==================================================  ==========
t      issue                      bypass multiplexer, operand negation                ``in_``
t+1    operand                    unpack, special cases, Booth digits, addend shift   ``op_``
t+2    multiply tree              radix-4 Booth partial products, carry-save tree     ``mul_``
t+3    product add and alignment  carry-propagate add of the product, addend shift    ``aln_``
t+4    add                        add, leading-one anticipation and count             ``add_``
t+5    normalize and round        normalize shift, round to nearest even, specials    ``rnd_``
t+6    bypass                     result available to an FMA issued in this cycle
=====  =========================  ==================================================  ==========

The logic time of a stage is the period less the setup uncertainty and the
register's own clock-to-output and setup times. The kit's RVT scan flop
(``SDFHx1``) at SS takes about 100 ps from clock to output and needs about
30 ps of setup at the slews and loads of a pipeline stage. The logic times
are listed below.

=========================  ==========  ==========
Item                       1,111 ps    1,000 ps
=========================  ==========  ==========
Setup uncertainty          33.4 ps     30 ps
Clock to output            100 ps      100 ps
Setup                      30 ps       30 ps
Logic per stage            947.6 ps    840 ps
=========================  ==========  ==========

A stage therefore has about 11% less logic time than in release 1.0, a
little more than the 10% of the period, because the register's own times do
not scale. The stages with the least room are the multiply tree, and
normalize and round with its 75-bit shift, rounding increment and result
selection. The substitution engine's row table (section 6.3) must gain as
much, because each of its three read ports selects one of 128 registers of
11 bits and the engine forms a row's first address from it in the same
cycle. The injection unit's ``fp_add`` has align, add, and normalize and
round stages of the same kind, which must close in 1,000 ps as well.

13.5 Clock tree
---------------

The clock structure of section 9 is kept, with the root buffer at the
southwest pin, the trunk to the split buffer and the main and north taps.
Clock buffers, inverters and gates are LVT or SLVT and stay so through Vt
recovery. Insertion and skew are counted as in section 9 and stay in
absolute time, because they match the block's clock arrival to that of the
neighboring solvers, which does not scale with the period. The limits below
hold at SS and at FF.

================================  ======  =====================================
Item                              Limit   Basis
================================  ======  =====================================
Insertion delay                   350 ps  as in release 1.0
Skew                              80 ps   as in release 1.0
Port registers from mean arrival  50 ps   5% of the period (56 ps at 1,111 ps)
================================  ======  =====================================

13.6 Vt mix
-----------

Timing is closed by Vt first, because the kit's RVT, LVT and SLVT cells
share footprints and a swap costs no area. In release 1.0 SLVT stood at 1.4%
of the cells against its 35% share. Sizing and restructuring come after,
and only within the area that section 13.8 leaves. Faster cells also shorten
hold paths at FF, so hold repair is expected to grow, and its buffers take
from the same area. Vt recovery then runs as in release 1.0, and the final
mix must meet the bounds below.

==================  ====================================  ===========
Item                Bound                                 Release 1.0
==================  ====================================  ===========
SLVT cells          at most 35%                           1.4%
RVT cells           at least 30%                          97.5%
Leakage at TT       reported before and after recovery
==================  ====================================  ===========

13.7 Power grid and drop
------------------------

The power grid is release 1.0's (section 8.3), and the drop limit stays 2.5%
per rail. The power of each macro in sign-off's ir check is the release's
figure scaled by 1,000/900 and rounded up, so that it is never below the
scaled value. The 2048x39 macro gives 3.0 x 1,000/900 = 3.333 mW, which is
3.34 mW and not 3.33 mW. The figures are listed below.

======================  =====  ===========  =======
Macro                   Count  Release 1.0  1.0 GHz
======================  =====  ===========  =======
``fakeram7_2048x39``    3      3.0 mW       3.34 mW
``fakeram_256x128``     1      2.5 mW       2.78 mW
``fakeregfile_128x64``  4      1.5 mW       1.67 mW
``fakeram_256x64``      2      1.5 mW       1.67 mW
Total                   10     20.5 mW      22.82 mW
======================  =====  ===========  =======

The standard cells' power comes from the workload's activity at the grade's
period, as in release 1.0.

13.8 Floorplan and utilization
------------------------------

The outline is release 1.0's, and utilization at placement must stay within
53.5% to 54.5%, counted as in section 8.1. The area that this leaves is
derived below.

==============================  ==========  ====================================
Item                            um2         Basis
==============================  ==========  ====================================
Core                            39,312      160.0 x 245.70 um
Upper bound                     21,425      0.545 x 39,312
Lower bound                     21,032      0.535 x 39,312
Release 1.0 at placement        21,200      53.9% of the core, to 100 um2
Left for added cells            about 200   21,425 - 21,200
==============================  ==========  ====================================

This is about 3% of the 7,100 um2 that release 1.0's placed cells and taps
take beside the 14,094 um2 of macros (section 8.1).

Every other floorplan item is held as in release 1.0: the keep-outs around
the macros, the pin channels, the pin sides, the macros' places and
orientations, the eight scan chains and the signal layers M2 to M7. Global
routing overflow is recorded in the runs table and must be no worse than
release 1.0's one edge. Detailed routing, and sign-off's routing and DRC
checks, must be clean.

13.9 Sign-off
-------------

The grade is signed off by its own configuration under its own locked
limits. The limits differ from release 1.0's only in the period and setup
uncertainty of ``clk`` and in the macros' power. The size limit
``cells = 96000`` stays a ceiling on the synthesized netlist, as in section
6.1, and the utilization band of section 13.8 bounds the grade's growth. The
configuration is listed below.

==============  ================================================================
Item            Value
==============  ================================================================
Configuration   ``signoff/emt_solver_1ghz.toml``
Limits          ``signoff/emt_solver_1ghz.limits.toml``
Modes           func (``constraints/func_1ghz.sdc``), shift
                (``constraints/shift.sdc``)
Frozen          ports, pins, pin order and outline, against release 1.1's ECO
                final DEF
New             placement, clock tree and routing
==============  ================================================================

The project's own checks run on the grade as in release 1.0. They are listed
below.

==============  ================================================================
Check           Bound
==============  ================================================================
Scan            flush through every chain of the grade's netlist
Four-state      no control output unknown after reset, revision 2's RTL
Clock tree      insertion, skew and port registers at SS and FF (section 13.5)
Vt mix          shares and leakage at TT before and after recovery
                (section 13.6)
Floorplan       utilization of 53.5% to 54.5% and the items of section 13.8
==============  ================================================================

The grade is signed off when its configuration gives SIGNOFF PASS and every
own check passes.

13.10 Results
-------------

The grade's figures against its targets are listed below, from its whole
sign-off and the project's own checks. Run 28c, the clean build, gave run
27's final DEF and figures and ended in SIGNOFF PASS.

=================================  ==================  ===============  ==========================
Target                             Limit               1.0 GHz grade    Measured by
=================================  ==================  ===============  ==========================
Setup at SS, 5% OCV                0 ps                +21.0 ps         sign-off slack
Hold at SS and FF, both modes      0 ps                +11.0 ps         sign-off slack
Worst FMA stage at SS              0 ps                +27.6 ps         ``make grade-paths``
``lx_tx_ready`` decode at SS       370 ps share        +25.6 ps         ``make grade-paths``
Clock insertion at SS, FF          350 ps              307.2, 205.0 ps  own clock check
Clock skew at SS, FF               80 ps               66.2, 43.8 ps    own clock check
Port registers from mean arrival   50 ps               13.5, 9.4 ps     own clock check
Static drop, VDD and VSS           2.5%                2.03%, 1.99%     sign-off ir
SLVT, RVT after recovery           at most 35%,        1.8%, 96.7%      own Vt check
                                   at least 30%
Leakage at TT, cells               reported            37.90 to         views Vt report
                                                       25.57 uW
Utilization at placement           53.5% to 54.5%      54.0%            floorplan check
Global-route overflow              1 edge              1 edge           runs table
Detailed-route and DRC violations  0                   0                sign-off routing, drc
Synthesized cells                  96,000              43,899           sign-off size
Routed standard cells              about 48,000        48,812           sign-off placement
=================================  ==================  ===============  ==========================

Timing was closed by synthesis at the grade's period, which took more LVT
cells, and by the release's repair stages. Placement held +35.6 ps at SS
at 54.0%, so no sizing or restructuring beyond the flow's own repair was
needed, and Vt recovery returned all but 1.8% SLVT and 1.5% LVT of the cells
to RVT. Of the area that section 13.8 leaves, the grade used little: 54.0%
at placement against release 1.0's 53.9%, with 46,756 placed cells against
46,655.

14. Release 1.3, gated memory clocks
====================================

14.1 Definition
---------------

Release 1.3 is the 1.0 GHz grade with a clock gate on each of the 14 memory
clock pins and spare cells in its base. Its function, registers, ID, cycle
counts and the cycle-by-cycle behaviour of every port are revision 2's, and it
keeps release 1.2's pins, pin order, outline, clocks and constraints, so it is
a drop-in for release 1.2 at chip level. The change is a patch on revision 2's
RTL (``lp/rtl.patch``), which make applies to a copy after revision 2's
patches, and the locked testbench runs on that copy unchanged. The layout is
new, made with the grade's scripts and settings in ``build/lp`` from release
1.2's macro placement, channels, trunk and pins.

14.2 Power of release 1.2
-------------------------

Release 1.2 draws 64.33 mW on the sign-off workload at 1,000 ps. The workload
is the stated case. The host first loads the factors, coefficients and lists
with about 8,300 register accesses, and the core then runs six steps, three of
them refactorizing, in 27.95 us, so loading is over 90% of the run. The power
check adds each macro's locked power (22.82 mW for the ten) as a fixed share,
and the macros' typical view charges 1.345 pJ on each edge of each clock pin
whether or not the macro is selected. The ten macros have 14 clock pins,
because each register file has a read and a write clock, and at 1 GHz these
draw about 37.66 mW. The memories leak 1.33 mW, which leaves about 2.5 mW for
the standard cells over the whole run.

The split of release 1.2's power by class is listed below, over the whole
workload, over the stepping window and over one plain step (section 14.7).
The macro class holds the fixed share, the clock pins and the memories'
leakage.

=============  ===============  ===============  ==========
Class          Whole workload   Stepping window  Plain step
=============  ===============  ===============  ==========
Clock          1.131 mW         2.607 mW         2.657 mW
Sequential     1.203 mW         4.969 mW         5.236 mW
Combinational  0.205 mW         2.206 mW         2.357 mW
Macro          61.788 mW        62.015 mW        62.017 mW
Total          64.327 mW        71.797 mW        72.266 mW
=============  ===============  ===============  ==========

Each register file draws 7.18 mW over the whole run, each 2048x39 memory
6.16 mW, the coefficient memory 5.60 mW and each line memory 4.49 mW, and no
macro moves by more than 0.13 mW between the windows. The saving is therefore
in the macros' clocks, while register banks and the clock tree together draw
under 8 mW even while stepping and are left as they are.

14.3 Memory clock gates
-----------------------

Each macro clock pin is driven by a clock gate (the kit's ``ICGx1``) inside its
memory wrapper. A register file's read and write clocks have a gate each, and
both stay on the core clock. A memory whose enables are low changes neither
its contents nor its read data, so a gate that is open in every cycle in which
its port is used keeps the function exact. The gate's latch needs its enable
about 40 ps ahead of the macro's own enable pin, for the gate and the leaf
buffer behind it, plus the gate's setup, while the macros' enable trees close
with about 20 ps to spare. Each gate is therefore enabled by a flag that comes
from registers through one OR gate: the phase registers of the step sequencer
whose units may use the port, the host-select bit that the access decode sets
one cycle ahead of a host access, and for the line memories the line unit's
access registers. The gates and their flags are listed below.

===================  ============  ====================  ==========================================
Macro pin            Gate          Flag                  Flag is set by
===================  ============  ====================  ==========================================
``u_lu_mem`` clk     clock gate    ``lu_clock_on``       refactorization, substitution, host
``u_ybase_mem`` clk  clock gate    ``ybase_clock_on``    refactorization, host
``u_elim_mem`` clk   clock gate    ``elim_clock_on``     refactorization, host
``u_coef_mem`` clk   clock gate    ``coef_clock_on``     refactorization, injection, branch update,
                                                         host
``u_bstate_mem0/1``  read gate     ``bstateN_read_on``   line copy, injection, branch update, host
rclk                                                     read
``u_bstate_mem0/1``  write gate    ``bstateN_write_on``  line copy, injection, branch update, host
wclk                                                     write
``u_line_mem0/1``    clock gate    ``lineN_clock_on``    line unit busy (``copy_run``,
clk                                                      ``copy_read``, ``rx_full``, ``rx_read``),
                                                         host
``u_node_mem0/1``    read gate     ``nodeN_read_on``     refactorization, injection, substitution,
rclk                                                     branch update, host read
``u_node_mem0/1``    write gate    ``nodeN_write_on``    refactorization, injection, substitution,
wclk                                                     host write
===================  ============  ====================  ==========================================

Inside a phase the clock also runs in cycles in which the port is idle, so the
gates save the clock power of the phases that leave a memory alone and of the
loading time between host accesses. The branch lanes never write the node
memories, so the node write gates stay closed in the branch update. A core
reset clears the phase and select registers, so the gates close in reset. In
scan shift the gate's test input (``scan_en``) runs every macro clock as in
release 1.2.

14.4 Clock tree
---------------

The clock structure of section 9 and the grade's settings (section 13.5) are
kept. Behind the setting ``FLOW_MEMORY_GATES``, which releases 1.0 to 1.2 leave
off, the clock-tree script keeps each macro clock pin on its gate's net and
takes the memory gates off the clock net before the trunk, so that they are no
trunk sinks, stay out of the move of unit gates to their registers' centre and
are not given to the tree builder. After the trees each memory gate takes the
feed that the memory's leaf buffer took in release 1.2, and the gate drives
the memory's leaf buffer, which drives the pin, because an ``ICGx1`` can
drive neither a register file's 50 fF nor a 25 fF pin within the tree's slew
and insertion limits. The leaf rule of section 9, which moves a memory's feed
up the tree until the pin arrives within 10 ps of the registers' mean at SS,
now moves the gate's clock input, so it counts the gate's delay. A gate whose
feed wire gives more than 60 ps of slew at SS gets a small buffer beside it.
The own clock check adds each memory pin's arrival through its gate and leaf,
and holds the memory pins' spread from the registers' mean to the port
registers' 50 ps.

14.5 Spare cells
----------------

The base carries spare cells, so that a later change can be made in the metal
layers alone. Behind the setting ``FLOW_SPARES`` the placement stage puts a
group of spares at each point of a 20 um grid over the standard-cell rows,
after the first global placement and before the scan chains are stitched. A
grid point over a macro, its halo or a channel gets no group. The cells of a
group are listed below. All are RVT, and the kit has no multiplexer, so an
AO22 with an inverter stands in for one.

=================  =====  ==============================================
Cell               Count  Connection
=================  =====  ==============================================
``SDFHx1``         1      clock from the tree, D tied, on a scan chain
``INVx1``          2      input tied, output open
``BUFx2``          1      input tied, output open
``NAND2x1``        1      inputs tied, output open
``NOR2x1``         1      inputs tied, output open
``AOI21x1``        1      inputs tied, output open
``OAI21x1``        1      inputs tied, output open
``XOR2x1``         1      inputs tied, output open
``AO22x1``         1      inputs tied, output open
``TIELOx1``        1      ties the group's inputs
=================  =====  ==============================================

The spare flops are ordinary scan flops on the chains, so the scan, clock and
floorplan checks need no exemption for them. The combinational spares and the
tie cell are kept from repair by a dont-touch. Each group is named
``spare_NN``, and the spare cells count in utilization.

14.6 Targets
------------

The figures of release 1.3 are listed below, with how each is measured. Every
other figure is held as in release 1.2 (section 13).

=============================  ===========================  ======================================
Figure                         Limit                        Measured by
=============================  ===========================  ======================================
Power on the whole workload    at most 32.0 mW              sign-off power, goal of the locked
                                                            limits
Power in the stepping window   at least 20% below release   sign-off power in the window
                               1.2's 71.80 mW, so at most   configuration, on both releases
                               57.44 mW
Static drop in the stepping    at most 2.5% per rail        sign-off ir in the window
window                                                      configuration
Energy of one plain step       reported against release     sign-off power over the step's window
                               1.2's 284.9 nJ
Memory pins from the           50 ps                        own clock check, SS and FF
registers' mean arrival
Utilization at placement       53.5% to 54.5%, spares       floorplan check
                               counted
=============================  ===========================  ======================================

14.7 Windows
------------

The locked testbench prints no time figure and both releases run it cycle for
cycle alike, so the windows are fixed times in the workload run at 1,000 ps.
They are derived by ``lp/windows.py`` from a simulation of the workload on
revision 2's RTL, in which a monitor around the unchanged testbench records the
step strobes, and written into the window configurations, which say so. ``make
lp-windows`` runs the simulation again and fails when its bounds differ from
the committed ones. The windows are listed below.

===========  ===========  ===========  ===========  =========================================
Window       From         To           Length       Bounds
===========  ===========  ===========  ===========  =========================================
Whole run    0 ns         380,393.5    380,393.5    the whole workload run
                          ns           ns
Stepping     331,716.0    359,668.5    27,952.5 ns  first rising ``step_start`` to the fall
             ns           ns                        of the last ``step_done``
Plain step   337,036.0    340,978.5    3,942.5 ns   the second step, plain, 3,943 cycles
             ns           ns
===========  ===========  ===========  ===========  =========================================

The steps of the workload run refactorizing, plain, plain, refactorizing,
refactorizing and plain. A window that ends on the fall of ``step_done``
holds every clock edge that the testbench counts for the step, so its length
is the cycle count less one half, times the period. The window configurations
of release 1.3 take the grade's limits and not release 1.3's, because the
32.0 mW goal applies to the whole workload and would misjudge a window. Their
configurations are listed below.

===========  ============================================  ==============================================
Window       Release 1.2                                   Release 1.3
===========  ============================================  ==============================================
Whole run    ``signoff/emt_solver_1ghz.toml``              ``signoff/emt_solver_1ghz_lp.toml``
Stepping     ``signoff/emt_solver_1ghz_steps.toml``        ``signoff/emt_solver_1ghz_lp_steps.toml``
Plain step   ``signoff/emt_solver_1ghz_plain_step.toml``   ``signoff/emt_solver_1ghz_lp_plain_step.toml``
===========  ============================================  ==============================================

Each runs with ``--only power,ir``. The whole run's drop is taken at the run's
average power, which after gating lies far below the stepping power, so the
stepping window's drop is the figure for the chip.

14.8 Sign-off
-------------

Release 1.3 is signed off by ``signoff/emt_solver_1ghz_lp.toml`` under the
locked limits ``signoff/emt_solver_1ghz_lp.limits.toml``, which are the
grade's with the power goal added. Its frozen table is against release 1.2's
final DEF and keeps ports, pins, pin order and outline. The own checks run on
its final-mix database as for the grade: scan flush through every chain,
the four-state check of the patched RTL, clock insertion, skew, port
registers and memory pins at SS and FF, the Vt mix with leakage before and
after recovery, and the floorplan check with the spares. ``make lp-signoff``
rebuilds it from a clean checkout and runs the whole sign-off and the own
checks.

14.9 Results
------------

Release 1.3's figures against its targets are listed below, from its clean
build and whole sign-off (run 33d), the window runs on its final DEF and the
project's own checks. Run 33d ended in SIGNOFF PASS.

=================================  ==================  ================  ================  ==========================
Target                             Limit               Release 1.2       Release 1.3       Measured by
=================================  ==================  ================  ================  ==========================
Power, whole workload              32.0 mW             64.33 mW          27.89 mW          sign-off power
Power, stepping window             57.44 mW            71.80 mW          50.74 mW          window configuration
Energy of one plain step           reported            284.9 nJ          199.9 nJ          window configuration
Static drop, stepping, VDD / VSS   2.5%                2.09%, 2.03%      1.99%, 1.94%      window configuration
Setup at SS, 5% OCV                0 ps                +21.0 ps          +26.5 ps          sign-off slack
Hold at SS and FF, both modes      0 ps                +11.0 ps          +11.1 ps          sign-off slack
Clock insertion at SS, FF          350 ps              307.2, 205.0 ps   284.9, 193.3 ps   own clock check
Clock skew at SS, FF               80 ps               66.2, 43.8 ps     56.2, 43.5 ps     own clock check
Port registers from mean arrival   50 ps               13.5, 9.4 ps      20.2, 6.7 ps      own clock check
Memory pins from mean arrival      50 ps               26.4 ps at SS     32.9, 28.2 ps     own clock check
Worst gate enable, setup at SS     0 ps                n/a               +259.2 ps         ``make lp-gate-paths``
SLVT, RVT after recovery           at most 35%,        1.8%, 96.7%       1.2%, 97.2%       own Vt check
                                   at least 30%
Leakage at TT, cells               reported            37.90 to          31.69 to          own Vt check
                                                       25.57 uW          22.20 uW
Utilization at placement           53.5% to 54.5%      54.0%             54.3%             floorplan check
Global-route overflow              1 edge              1 edge            2 edges           runs table
Detailed-route and DRC violations  0                   0                 0                 sign-off routing, drc
Routed standard cells              about 48,000        48,812            51,259            sign-off placement
=================================  ==================  ================  ================  ==========================

The gates cut the macros' clock power wherever a memory is idle, so the
whole workload, which is mostly loading, fell to 43% of release 1.2's, and
the stepping window to 71%. Placement held +53.4 ps at SS with the spares
counted, and the clock tree's gated branches kept skew and setup better
than release 1.2's. The sign-off's hold figure needed an ECO hold margin of
20 ps, which added 1,886 hold buffers, and these with the 528 spares raise
the routed cells to 51,259. Global routing last reported 2 over-capacity
edges before none, one more than the target, and that target stays missed
(``signoff/pending``, ``lp-overflow``).

15. Revision 3, metal-only ECO
==============================

15.1 Definition
---------------

Revision 2's wait bits are levels that reach ``STATUS`` through two-stage
synchronizers on ``cfg_clk``, so a wait shorter than about one ``cfg_clk``
cycle can show in no read, and host software cannot tell whether a step
waited on a neighbour. Revision 3 adds the read-only register ``LAST_WAITS``
at ``0x000A``, whose flags record whether ``rx_wait`` or ``tx_wait`` was high
in any ``clk`` cycle of the last step, and raises the ID to ``0x454D5403``
(Interface, section 4.5). Every other register, cycle count and port is
revision 2's. Revision 3 is made on release 1.3's routed final-mix database
in the metal and via layers alone, with the spare cells of its base (section
14.5), so that the base masks of release 1.3 are kept. It is released as
1.4.

The flags are core registers, because every spare flop is a scan flop on
``clk``. A new ``STATUS`` bit would need two synchronizer flops on
``cfg_clk``, which the base does not hold. ``LAST_WAITS`` is read through the
core's read path (``core_rdata`` to ``reg_rdata``, a qualified crossing), so
no new crossing arises.

15.2 ECO rules
--------------

The RTL, testbench, constraints, design description and scripts of releases
1.0 to 1.3 are not edited, and each release still rebuilds byte for byte.
Revision 3's RTL change (``rev3/rtl.patch``) and testbench change
(``rev3/tb.patch``) are applied by make to a copy in ``build/rev3``, after
revision 2's patches and release 1.3's gate patch. The layout change is a
scripted stage on release 1.3's final database, which make rebuilds first. No
cell is added, removed, moved, resized or turned. Timing on the changed nets
is closed by routing and, where needed, by spare buffers and inverters, and a
hold miss would be mended on its own path with a spare buffer, never by a
global margin.

Revision 2's method copied the fan-in cone of each point that differs. Here a
``core_rdata`` bit's cone holds the whole read multiplexer, about 250 cells a
bit for the row table alone, and a resynthesized cone uses cell kinds that
the spare groups lack. The change is therefore written by hand as a delta
netlist on release 1.3's nets, in the spare kinds only.

15.3 Delta netlist
------------------

``rev3/delta.txt`` holds 16 gates. Each names its spare kind and the nets on
its pins, either nets of release 1.3's final netlist or new ones, and three
pin lines move an input pin of a released cell onto a new net. The gates are
listed below.

================  ======  =====================================================
Gate              Kind    Function
================  ======  =====================================================
waits_address     NOR2    ``addr_r[7:0]`` is ``0x0A``, from two released
                          decodes of the read multiplexer
waits_address_n   INV     its inverse
clear_error       NAND2   ``step_error`` or core reset, from the registers'
                          QN and a buffered copy of the core reset
clear_hold        INV     its inverse
clear_all         NAND2   the flags' clear: core reset, ``step_error`` or
                          ``copy_start``
rx_late           SDFHx1  flag, clocked by the tree, on its scan chain
rx_late_next      AOI21   ``rx_late`` or ``rx_wait``, unless the clear
tx_late           SDFHx1  flag, clocked by the tree, on its scan chain
tx_late_next      AOI21   ``tx_late`` or ``tx_wait``, unless the clear
register0_old     INV     register value bit 0 of the read multiplexer,
                          inverted
register0_or      OAI21   bit 0 of the register value, or ``rx_late`` at
                          ``0x0A``; drives the multiplexer's pin in its place
register1_old     INV     register value bit 1, inverted
register1_or      OAI21   bit 1 of the register value, or ``tx_late`` at
                          ``0x0A``
id_select         NAND2   the front end's local answer is being taken
id_old            INV     ``reg_rdata[0]``'s next state of revision 2,
                          inverted
id_or             OAI21   that next state, or 1 for a local read of
                          ``0x0000``; drives ``reg_rdata[0]``'s D
================  ======  =====================================================

Each flag's D is a set-and-clear gate of its own QN, since a spare flop has
no reset pin: the flag is held or set by the wait unless the clear is high,
and the clear wins. The wait registers' QN serve as the inverted waits.
The flags join each bit's register value of the read multiplexer, which is
qualified further on by ``addr_r[15:8]`` and the read state, and not the
``core_rdata`` register's input. At the input the multiplexer leaves about
10 ps at SS, against about 60 ps for the two gates (run 35a), while the
register branch has about 100 ps. The RTL patch adds the register as a case
of the same register value, so its next-state functions are those of the
delta. New loads on the core reset are taken from a buffered copy with
330 ps of setup slack, not from the synchronizer's output.

15.4 Spare map
--------------

``rev3/spare_map.tcl`` reads the delta netlist and release 1.3's final
database, and gives each gate the free spare of its kind nearest to the mean
of its anchors: the drivers of the released nets it reads, the released cells
whose pins it drives, and the spares already chosen for the gates it shares a
new net with. Gates with the most known anchors go first. It writes
``rev3/spare_map.txt``, which is committed and names its generator, and
``make rev3-map`` fails when the generator no longer writes the committed map.
The 16 gates take 16 spares in four groups near the north band's west end
(``spare_22``, ``spare_23``, ``spare_24``, ``spare_32``), two of them flops,
within 19.1 um of their anchors.

15.5 Layout
-----------

The ECO is two router stages in ``build/rev3/layout``, each redone when the
content of its inputs changes. ``rev3/patch.tcl`` reads release 1.3's final
database, moves each used spare input off its group's tie net, makes the
delta's connections and the three pin moves, and checks that no cell was
made, removed, moved, resized or turned and that each touched net has one
driver. A net that lost a pin loses its wires; a released net that only gained
pins keeps them. Incremental global routing then routes the touched nets.
``rev3/route.tcl`` routes them in detail, writes the database, DEF and
netlist, extracts the layout and reports setup and hold at SS and FF in both
modes, with the worst path through each changed net. The GDS is merged from
the DEF as for the releases.

15.6 Targets
------------

Every limit of release 1.3, the 32.0 mW power goal included, holds for
revision 3, under the same locked limits. The figures of the change itself
are listed below.

===============================  ====================  ===================================
Figure                           Limit                 Measured by
===============================  ====================  ===================================
Cells added, removed, moved,     0                     sign-off frozen and goals
resized
Base layers and clock tree       as release 1.3's      sign-off frozen
Spares used                      at most 48, flops at  ``make rev3-check-spares``
                                 most 4
Layers that differ from          metal and via only    ``make rev3-masks``
release 1.3's GDS
Clock insertion, skew, port      as release 1.3's      own clock, Vt and scan checks
and memory branches, Vt mix,     limits
scan flush
===============================  ====================  ===================================

15.7 Sign-off
-------------

Revision 3 is signed off by ``signoff/emt_solver_1ghz_rev3.toml`` under
release 1.3's locked limits. Its frozen table is against release 1.3's final
DEF and keeps ports, pins, pin order, outline, base layers and clock tree,
and its goals hold cells added, removed, moved and resized to 0 and record
the rerouted nets. The equivalence check proves the spare-mapped netlist
against revision 3's RTL as synthesized with release 1.3's script and
settings, with the unused spare flops present. The own checks run on the ECO
database: scan flush through every chain, the four-state check of the patched
RTL, clock insertion, skew, port registers and memory pins, the Vt mix,
release 1.3's floorplan check and the spare check. ``make rev3-signoff``
rebuilds release 1.3 and the ECO from a clean checkout and runs the whole
sign-off and the own checks.

15.8 Results
------------

Revision 3's figures against its targets are listed below, from its clean
build and whole sign-off (run 36e) and the project's own checks on its ECO
database. Run 36e ended in SIGNOFF PASS.

==================================  ==================  ================  ================  ==========================
Target                              Limit               Release 1.3       Revision 3        Measured by
==================================  ==================  ================  ================  ==========================
Power, whole workload               32.0 mW             27.89 mW          27.89 mW          sign-off power
Setup at SS, 5% OCV                 0 ps                +26.5 ps          +26.5 ps          sign-off slack
Hold at SS and FF, both modes       0 ps                +11.1 ps          +11.1 ps          sign-off slack
Static drop, whole workload,        2.5%                0.62%, 0.60%      0.62%, 0.60%      sign-off ir
VDD / VSS
Clock insertion at SS, FF           350 ps              284.9, 193.3 ps   284.9, 193.3 ps   own clock check
Clock skew at SS, FF                80 ps               56.2, 43.5 ps     56.2, 43.5 ps     own clock check
Port registers from mean arrival    50 ps               20.2, 6.7 ps      20.2, 6.7 ps      own clock check
Memory pins from mean arrival       50 ps               32.9, 28.2 ps     32.9, 28.2 ps     own clock check
SLVT, RVT                           at most 35%,        1.2%, 97.2%       1.2%, 97.2%       own Vt check
                                    at least 30%
Cells added, removed, moved,        0                   n/a               0, 0, 0, 0        sign-off frozen
resized
Nets rerouted                       recorded            n/a               34                sign-off frozen
Spares used, flops                  48, 4               n/a               16, 2             spare check
Layers that differ                  metal and via       n/a               M2 to M7,         layer comparison
                                                                          V1 to V6
Detailed-route and DRC violations   0                   0                 0                 sign-off routing, drc
Scan chains flushed, longest        8                   8, 1,301          8, 1,301          own scan check
==================================  ==================  ================  ================  ==========================

The change moved no figure of the block: the clock tree, the Vt mix and the
scan chains are release 1.3's, and the power and the worst setup and hold
paths lie elsewhere. The two flags and their gates add 16 cells that were
already in the base and powered, so the workload's power is release 1.3's to
the tenth of a milliwatt.

16. Release 1.5, base respin of revision 3
==========================================

16.1 Definition
---------------

Release 1.5 is revision 3's function laid out anew in release 1.3's
footprint, so that the chip's next base carries no hold buffers that only
the flow's own timing asked for and a later metal-only change starts from
all 528 spares. Release 1.3's ECO stage repaired hold at a 20 ps margin and
added 1,886 hold buffers, 1,799 of them on scan links between registers,
because the router read the ``scan_in[2]`` path 12.0 ps above sign-off. Two
causes in the flow made that gap: the router counted input delays from a
register picked on a tree timed without wires, one register for both
corners, and its own extraction gives the clock trunk about a third of
sign-off's resistance. Release 1.5 removes both and sets the margin from
what is left. It replaces release 1.4 in the chip with the same outline and
pins.

16.2 Sources and layout
-----------------------

The RTL is revision 3's patched copy, release 1.0's RTL with
``eco/rtl.patch``, ``lp/rtl.patch`` and ``rev3/rtl.patch``, with no change.
The testbench is revision 2's with ``rev3/tb.patch`` and
``respin/tb.patch``, whose cases are in the ``waits`` run (Verification
plan, section 8.1). Make applies the patches to a copy in ``build/respin``,
and the released files of releases 1.0 to 1.4 are not edited.

The layout runs release 1.3's scripts and settings in ``build/respin/flow``:
its floorplan, macro places, memory clock gates, trunk, pin places, power
grid and spare plan of 48 groups and 528 cells, none used. Placement, the
clock tree and routing are new, so every mask is remade. Only the settings
of section 16.3 differ from release 1.3's. The shared flow files are edited
behind settings that are off by default, each setting and each script that
it reads is an input of the stages that it changes, and releases 1.0 to 1.4
rebuild with their released final DEFs.

16.3 Flow settings
------------------

The settings of release 1.5 that differ from release 1.3's are listed below.

==============================  ===========  ===========  =================================================
Setting                         Release 1.3  Release 1.5  Effect
==============================  ===========  ===========  =================================================
``FLOW_HOLD_PORT_REFERENCE``    off          1            ECO and Vt stages count input delays from the
                                                          register at each corner's mean arrival on the
                                                          extracted tree, setup from SS's and hold from
                                                          FF's (``flow/port_reference.tcl``). Output
                                                          delays keep the register picked when the
                                                          constraints are read
``FLOW_SIGNOFF_EXTRACTION``     off          1            ECO and Vt stages time on the open extractor's
                                                          SPEF with the kit's via resistance
                                                          (``flow/extract.tcl``), as sign-off does
``FLOW_WIRE_RC``                kit values   measured     every stage estimates wires with
                                                          ``respin/wire_rc.tcl`` (section 16.4)
``FLOW_ECO_HOLD_MARGIN``        20 ps        6 ps         ECO stage's hold margin (section 16.5)
``VT_HOLD_MARGIN``              10 ps        6 ps         Vt recovery's hold floor
==============================  ===========  ===========  =================================================

The router's own extraction ignores the resistance given to the cut layers
and reads other capacitance. On release 1.3's trunk net ``clk_trunk4657`` it
gives 610 ohm and 33.7 fF, where sign-off's gives 2,330 ohm and 18.5 fF.
``flow/extract.tcl`` therefore runs the open extractor on the stage's DEF
with the kit's rules and the via resistance of the platform's
``setRC.tcl``. On release 1.3's final DEF it gives sign-off's SPEF byte for
byte, but for its date line.

16.4 Wire values
----------------

The estimates that placement, the clock tree and the repairs before routing
use were compared with that extraction on release 1.3's routed database.
``respin/wire_rc.py`` reads each net's routed length on every metal layer
and its vias on every cut layer from the final DEF, and its total
resistance and capacitance from the SPEF. It fits per-layer values by least
squares over signal and clock nets apart, and divides each class's total
resistance and capacitance by its routed wire, vias included, for the
placement estimates. The fit leaves 0.1% of the resistance unexplained for
signal nets and less for clock nets, and 14% and 5% of the capacitance,
which follows the neighbours. The figures are listed below, in ohm/um and
fF/um, and in ohm a cut.

=====  ================  ================  ================
Layer  Kit's estimate    Signal nets       Clock nets
       R, C              R, C              R, C
=====  ================  ================  ================
M2     46.23, 0.185      29.73, 0.167      29.72, 0.159
M3     36.33, 0.154      31.29, 0.166      31.31, 0.118
M4     20.31, 0.189      18.02, 0.148      18.02, 0.145
M5     19.30, 0.172      18.99, 0.148      18.95, 0.131
M6     11.86, 0.176      11.88, 0.124      11.86, 0.135
M7     12.53, 0.147      12.51, 0.172      12.51, 0.136
V1     17.20             17.61             17.76
V2     17.20             17.74             17.71
V3     17.20             17.70             17.65
V4     11.80             12.25             12.23
V5     11.80             12.21             12.25
V6     8.20              8.57              8.45
=====  ================  ================  ================

The fitted via values lie 2 to 4% above the kit's, since a via also
shortens the wire that the DEF's centre lines count. The per-micron values
of the placement estimates are listed below.

=============  ================================  ================================
Class          Flow before release 1.5           Measured, vias included
=============  ================================  ================================
Signal nets    32.32 ohm/um, 0.173 fF/um (kit)   43.79 ohm/um, 0.155 fF/um
Clock nets     15.58 ohm/um, 0.174 fF/um         53.08 ohm/um, 0.135 fF/um
               (M5 and M6 mean)
=============  ================================  ================================

Clock nets had been estimated on the mean of M5 and M6 alone, which leaves
out the stacked vias that every clock net takes down to its sinks, so their
resistance was about a third of the extracted. ``respin/wire_rc.tcl`` sets
the layer values of the signal nets, whose routes cover every layer, and the
per-micron values of each class, and ``make respin-wire-rc`` fails when the
generator no longer writes the committed file.

16.5 Residual and hold margin
-----------------------------

``make respin-residual`` times every hold end at FF in both modes on
release 1.3's final database twice: as release 1.3's ECO stage did (the
router's extraction and the reference register chosen before it), and as
release 1.5's does (sign-off's extraction and each corner's reference on
it). It compares each end that release 1.3's sign-off run reads under
30 ps, 7,223 in the functional mode and 7,230 in shift, with sign-off's
slack. A positive residual is a router that reads more slack than
sign-off. The figures are listed below, in ps, over both modes.

==========================  ======  ========  =========  ========  ==============  ==============
Timing                      Mean    Mean abs  Highest    Lowest    Ends over 2 ps  Ends under
                                                                                   -2 ps
==========================  ======  ========  =========  ========  ==============  ==============
Release 1.3's ECO stage     +0.82   0.97      +12.00     -4.60     827             280
Release 1.5's ECO stage     -0.00   0.02      +0.72      -8.32     0               6
==========================  ======  ========  =========  ========  ==============  ==============

With release 1.5's timing no end is read more than 0.72 ps above sign-off
(``u_lu_mem/u_macro/addr_in[9]``). Three ends in each mode are read 5.3 to
8.3 ps below it: ``rx_end[3]`` and ``sw_sampled[17]``, behind the port
buffers, and ``u_lu_mem/u_macro/addr_in[3]``. On each of them the clock
paths and the clock reconvergence credit agree within 0.1 ps, and the gap
lies in one AO32 or OA331 cell, whose early delay the router takes from
another of its input-state arcs than sign-off does (13.05 ps against
26.31 ps for ``_56973_`` on ``rx_end[3]``). These reads are low, so they can
only add buffers.

The ECO stage's margin is the 5 ps by which the chip's flat timing reads a
block's hold worse than the block alone, plus the highest residual,
0.72 ps, rounded up to a whole ps: 6 ps. The Vt recovery keeps the same
references, extraction and floor. The limit itself stays sign-off hold
slack of 0 ps, and the block keeps at least +5 ps of it at FF in both
modes. A miss beyond the margin is mended on its own path, never by
raising the margin.

16.6 Layout
-----------

Placement reached 54.2% utilization with the spares, against release 1.3's
54.3%. The repairs before routing keep their 10 ps hold margin on the
estimates and added 2,235 hold buffers, against release 1.3's 1,748, since
the estimates now carry the vias. The ECO stage read hold at FF at +8.2 ps
on sign-off's extraction and added no buffer. The Vt recovery kept its 25 ps
setup margin and the 6 ps hold floor. The tree used 395 clock cells against
release 1.3's 347. Global routing left 13 single-track overflows after its
main pass, spread over the logic column, and its first extra iteration
cleared them, where release 1.3's needed three from 51. By the count that the
runs table keeps, the last before none, that is 13 edges against release
1.3's 2. A lower placement density left 3 and a padding of one site on each
side of every cell in global placement left 5, with 7,423.0 um2 of cells
after the route stage's repair, above the 7,400 um2 goal, so the count
stays open after three attempts (``runs/r14_respin.rst``, section 4).

16.7 Targets
------------

The figures of release 1.5 are listed below, with how each is measured.
Every other figure is held as in release 1.3 (section 14.6).

=================================  ===========================  ======================================
Figure                             Limit                        Measured by
=================================  ===========================  ======================================
Every limit of release 1.3         as locked                    sign-off
Cell area                          at most 7,400 um2            sign-off goal of release 1.5's locked
                                                                limits
Sign-off hold at FF, both modes    at least +5 ps               sign-off slack
Hold buffers of the ECO stage      at most 150, by class        ``make respin-hold-classes``
Router above sign-off, hold at FF  worst at most 2 ps, mean     ``make respin-residual``
of the ends under 30 ps            stated
Global-route overflow              no worse than release        router log of the route stage
                                   1.3's 2 edges
Power on the workload, in the      reported, with the cause of  sign-off power, window configurations
stepping window, plain step        any rise
=================================  ===========================  ======================================

16.8 Sign-off
-------------

Release 1.5 is signed off by ``signoff/emt_solver_1ghz_respin.toml`` under
its own locked limits, ``signoff/emt_solver_1ghz_respin.limits.toml``, which
include release 1.3's and add the cell-area goal, so that releases 1.3 and
1.4 keep theirs. Its frozen table is against release 1.3's final DEF and
keeps ports, pins, pin order and outline. The own checks run on its
final-mix database as for release 1.3: scan flush through every chain, the
four-state check, clock insertion, skew, port registers and memory pins, the
Vt mix, the floorplan check with the spares, and the spare table. ``make
respin-signoff`` rebuilds release 1.3's database and release 1.5 from a
clean checkout and runs the whole sign-off and the own checks.

16.9 Results
------------

Release 1.5's figures against its targets are listed below, from its clean
build and whole sign-off (run 38f), the window runs on its final DEF and the
project's own checks. Run 38f ended in SIGNOFF PASS, and every own check
passed. Run 41f repeated it in a new clean clone with the same final DEF,
and the release run on its build (run 41g) ended in SIGNOFF PASS.

==================================  ==================  ================  ================  ==========================
Target                              Limit               Release 1.3, 1.4  Release 1.5       Measured by
==================================  ==================  ================  ================  ==========================
Power, whole workload               32.0 mW             27.89 mW          27.87 mW          sign-off power
Power, stepping window              reported            50.74 mW          50.57 mW          window configuration
Energy of one plain step            reported            199.9 nJ          198.9 nJ          window configuration
Setup at SS, 5% OCV                 0 ps                +26.5 ps          +25.1 ps          sign-off slack
Hold at SS and FF, both modes       0 ps, block keeps   +11.1 ps          +8.2 ps           sign-off slack
                                    +5 ps at FF
Cell area                           7,400 um2           7,482.7 um2       7,374.7 um2       sign-off goals
Hold buffers of the ECO stage       150                 1,886             0                 ``make respin-hold-classes``
Router above sign-off at FF,        2 ps                12.0 ps           0.72 ps, 0.69 ps  ``make respin-residual``,
highest                                                                   on 1.5's own      ``respin-residual-final``
Static drop, stepping, VDD / VSS    2.5%                1.99%, 1.94%      1.99%, 1.93%      window configuration
Clock insertion at SS, FF           350 ps              284.9, 193.3 ps   297.9, 197.7 ps   own clock check
Clock skew at SS, FF                80 ps               56.2, 43.5 ps     77.6, 46.5 ps     own clock check
Port registers from mean arrival    50 ps               20.2, 6.7 ps      23.7, 11.3 ps     own clock check
Memory pins from mean arrival       50 ps               32.9, 28.2 ps     48.5, 34.2 ps     own clock check
SLVT, RVT                           at most 35%,        1.2%, 97.2%       1.8%, 96.6%       own Vt check
                                    at least 30%
Routed standard cells               recorded            51,259            49,927            sign-off placement
Global-route overflow               2 edges             2 edges           13 edges, open    router log
Spares, used of 528                 recorded            0 (1.4: 16)       0                 ``make respin-spares``
Scan chains flushed, longest        8                   8, 1,301          8, 1,301          own scan check
==================================  ==================  ================  ================  ==========================

Every limit holds, and the two goals of release 1.5's own limits with them:
7,374.7 um2 of cell area against 7,400 um2 and 27.87 mW against 32.0 mW.
The ECO stage added no hold buffer, and sign-off's hold at FF of +8.2 ps
keeps the +5 ps that the chip's flat timing needs. The cell area fell by
108 um2 from release 1.3's, less than the 136 um2 that the review foresaw,
because the repairs before routing added 487 more hold buffers on the
estimates that now carry the vias. The power fell in each window, by the
switching of release 1.3's scan-link hold buffers (Integration notes,
section 17.5). The clock tree built on the measured estimate spreads its
memory branches further than release 1.3's: skew at SS rose to 77.6 ps and
the memory pins to 48.5 ps, both within their limits. Global routing's last
overflow count before none, 13 edges, is worse than release 1.3's 2 and
stays open.

17. Release 1.6, parked substitution rows
=========================================

17.1 Definition
---------------

Release 1.6 is release 1.5 with a change to the substitution engine, so that
plain steps of the stated size meet 4,500 cycles when the factors end in
seven or more long rows. In release 1.5 the engine's six slots took rows in
order, and in a network of 121 chain nodes with seven hub nodes tied to node
4 the seventh hub row, about 120 L words long, got a slot only when another
hub row ended and then accumulated alone at one word every six cycles. Each
plain step took 4,505 cycles. Release 1.6 parks rows in the node memories
(section 6.3), keeps each row's order of accumulation and the six-cycle
dependent issue, and changes nothing at the ports but the cycles of a step.
It replaces release 1.5 in the chip with the same outline and pins.

17.2 Sources and layout
-----------------------

The RTL is release 1.5's patched copy with ``ring/rtl.patch``, which
changes ``rtl/subst_engine.v`` alone. The testbench is release 1.5's with
``ring/tb.patch``, whose budget test checks every step of its cases against
the two cycle limits at full rate (Verification plan, section 10). Make
applies the patches to a copy in ``build/ring``, and the released files of
releases 1.0 to 1.5 are not edited.

The layout runs release 1.5's scripts and settings in ``build/ring/flow``
with two more settings, which keep the cell area under release 1.5's goal.
The hold repairs may use the kit's delay cells (``FLOW_HOLD_DELAY_CELLS``),
which give an end its hold delay in less area than buffers, and the setup
repair on global routes changes the cells of failing paths alone
(``FLOW_ROUTE_FEW_CELLS``). Both are off by default and inputs of the stages
that they change, so releases 1.0 to 1.5 keep their commands. Placement, the
clock tree and routing are new, so every mask is remade.

17.3 Targets
------------

Release 1.6 is held to release 1.5's locked limits, the cell-area goal of
7,400 um2 included, and to release 1.5's own targets (section 16.7). The
figures that the change itself adds are listed below.

=================================  ===========================  ======================================
Figure                             Limit                        Measured by
=================================  ===========================  ======================================
Plain step of the hub network      at most 4,500 cycles         testbench budget run
(``hubs``), every step
Steps of the stated workload and   4,500 and 9,000 cycles       testbench workload and budget runs
the pairs network
Plain steps of the other budget    recorded, before and after   ``make ring-budget``
networks
=================================  ===========================  ======================================

17.4 Sign-off
-------------

Release 1.6 is signed off by ``signoff/emt_solver_1ghz_ring.toml`` under
release 1.5's locked limits. Its frozen table is against release 1.5's
final DEF and keeps ports, pins, pin order and outline. The own checks run
on its final-mix database as for release 1.5. ``make ring-signoff``
rebuilds release 1.5's database and release 1.6 from a clean checkout and
runs the whole sign-off and the own checks.

17.5 Results
------------

Release 1.6's figures are listed below with release 1.5's, from its whole
sign-off on run 43e's final layout (run 43f), the testbench and the
project's own checks. Run 43f ended in SIGNOFF PASS, and every own check
passed. The stepping-window runs were not made for release 1.6.

==================================  ==================  ================  ================  ==========================
Target                              Limit               Release 1.5       Release 1.6       Measured by
==================================  ==================  ================  ================  ==========================
Plain step, stated case             4,500 cycles        3,943             3,936             testbench workload
Step with refactorization           9,000 cycles        5,236             5,229             testbench workload
Plain step, hub network             4,500 cycles        4,505, fails      3,999             testbench budget run
64-row block step (pairs)           9,000 cycles        5,168             5,168             testbench budget run
Power, whole workload               32.0 mW             27.87 mW          27.83 mW          sign-off power
Setup at SS, 5% OCV                 0 ps                +25.1 ps          +25.2 ps          sign-off slack
Hold at SS and FF, both modes       0 ps, block keeps   +8.2 ps           +8.4 ps           sign-off slack
                                    +5 ps at FF
Cell area                           7,400 um2           7,374.7 um2       7,349.2 um2       sign-off goals
Hold buffers of the ECO stage       150                 0                 0                 ECO stage log
Static drop, whole run, VDD / VSS   2.5%                0.62%, 0.60%      0.62%, 0.60%      sign-off ir
Clock insertion at SS, FF           350 ps              297.9, 197.7 ps   281.7, 195.4 ps   own clock check
Clock skew at SS, FF                80 ps               77.6, 46.5 ps     39.9, 33.1 ps     own clock check
Port registers from mean arrival    50 ps               23.7, 11.3 ps     16.3, 9.1 ps      own clock check
Memory pins from mean arrival       50 ps               48.5, 34.2 ps     23.1, 19.9 ps     own clock check
SLVT, RVT                           at most 35%,        1.8%, 96.6%       1.6%, 96.5%       own Vt check
                                    at least 30%
Routed standard cells               recorded            49,927            49,808            sign-off placement
Global-route overflow               2 edges             13 edges, open    41 edges, open    router log
Spares, used of 528                 recorded            0                 0                 ``make ring-spares``
Scan chains flushed, longest        8                   8, 1,301          8, 1,308          own scan check
==================================  ==================  ================  ================  ==========================

Every limit holds, and the two goals of release 1.5's limits with them:
7,349.2 um2 of cell area against 7,400 um2 and 27.83 mW against 32.0 mW.
The hold repairs placed 1,967 cells, most of them the kit's smallest delay
cell, in 119.4 um2, where release 1.5's 2,235 hold buffers took 184.7 um2,
and that saving carries the 48 registers and logic of the change. Global
routing's last overflow count before none, 41 edges, is worse than release
1.5's 13 and stays open; detailed routing is clean.
