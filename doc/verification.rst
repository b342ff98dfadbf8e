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
