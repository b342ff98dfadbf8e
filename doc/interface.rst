..
   ===========================================================================
   interface.rst : ports, registers and protocols of emt_solver
   ===========================================================================

===================================
emt_solver: interface specification
===================================

1. Ports
========

All ports except ``cfg_clk``, ``cfg_rst_n`` and the register port belong to
``clk``. The register port belongs to ``cfg_clk``, which is asynchronous to
``clk``. The ports are listed below with the edge at which each sits.

=====================  =====  ======  ==========  ====================================
Port                   Dir    Width   Edge        Function
=====================  =====  ======  ==========  ====================================
``clk``                in     1       southwest   core clock, 900 MHz
``rst_n``              in     1       west        core reset, active low
``cfg_clk``            in     1       west        configuration clock, 200 MHz
``cfg_rst_n``          in     1       west        configuration reset, active low
``reg_req``            in     1       west        register request
``reg_we``             in     1       west        1 for a write
``reg_addr``           in     16      west        word address
``reg_wdata``          in     32      west        write data
``reg_ack``            out    1       west        register acknowledge
``reg_rdata``          out    32      west        read data, valid with ``reg_ack``
``step_start``         in     1       west        start a step
``step_busy``          out    1       west        a step runs
``step_done``          out    1       west        one-cycle pulse at the end of a step
``step_error``         out    1       west        one-cycle pulse with ``step_done`` of a refused step
``sw_state``           in     32      west        switch states, sampled with ``step_start``
``src_valid``          in     1       north       source word valid
``src_ready``          out    1       north       source word taken
``src_data``           in     48      north       source word
``vout_valid``         out    1       north       voltage word valid
``vout_ready``         in     1       north       voltage word taken
``vout_data``          out    64      north       voltage word
``lx_tx_valid``        out    1       east        sent line word valid
``lx_tx_ready``        in     1       east        sent line word taken
``lx_tx_data``         out    64      east        sent line word
``lx_rx_valid``        in     1       east        received line word valid
``lx_rx_ready``        out    1       east        received line word taken
``lx_rx_data``         in     64      east        received line word
``scan_en``            in     1       south       scan shift enable
``scan_in``            in     8       south       scan chain inputs
``scan_out``           out    8       south       scan chain outputs
=====================  =====  ======  ==========  ====================================

The word formats are given in the specification (Specification, section 3).

2. Stream protocol
==================

The source, voltage and line ports are valid/ready streams. A word moves in a
cycle of ``clk`` in which both valid and ready are high. A sender that has
raised valid keeps it high, with its data unchanged, until the word moves.

``src_ready`` is high only in the injection phase while the block can take a
source word. A step takes exactly ``NODE_COUNT`` source words. ``vout_valid``
rises once per node in back substitution, in the order of rows from
``NODE_COUNT-1`` down to 0. ``lx_tx_valid`` rises once per active line end in
the branch update, in ascending branch order. ``lx_rx_ready`` is high while
the receive register is empty and the core is out of reset; a received word
leaves that register for the line memory once its slot's full flag is clear.

3. Step port
============

``step_start`` is sampled in every cycle. A cycle with ``step_start`` high
while no step runs accepts a step and samples ``sw_state``. ``step_busy`` is
high from the next cycle up to and including the cycle in which ``step_done``
pulses. A cycle with ``step_start`` high while a step runs sets the sticky
``overrun`` flag and is otherwise ignored, so the host must pulse
``step_start`` for one cycle.

A step accepted with ``state_valid`` clear is refused. It takes no stream
word, writes no memory, leaves ``STEP_COUNT`` unchanged, and ends with
``step_done`` and ``step_error`` high together in the cycle after acceptance.
``step_error`` also sets the sticky ``error`` flag.

4. Registers
============

4.1 Register map
----------------

Addresses are 32-bit word addresses on ``reg_addr``. The registers are listed
below. Access RO is read only, RW read and write, WO write only (reads give
0). Registers marked F are answered by the configuration-clock front end at
any time. All other accesses are served by the core between steps.

==============  =====================  ======  ===============================================
Address         Name                   Access  Contents
==============  =====================  ======  ===============================================
0x0000          ``ID``                 RO, F   ``0x454D5401``, revision 2 ``0x454D5402``,
                                               revision 3 ``0x454D5403``
0x0001          ``STATUS``             RO, F   see section 4.2
0x0002          ``CONTROL``            WO      see section 4.3
0x0003          ``FACTORED_SW``        RW      switch state of the stored factors
0x0004          ``STEP_COUNT``         RW      steps completed, 32 bits, wrapping to 0
                                               (bits 4:0 give the slot)
0x0005          ``NODE_COUNT``         RW      nodes in use, 1 to 128 (bits 7:0)
0x0006          ``BRANCH_COUNT``       RW      branches in use, even, 2 to 256 (bits 8:0)
0x0007          ``REFAC_ROW``          RW      first row of the trailing block (bits 6:0)
0x0008          ``LU_END``             RW      end address of the last row (bits 11:0)
0x0009          ``LAST_CYCLES``        RO      cycles of the last accepted step
0x000A          ``LAST_WAITS``         RO      revision 3: waits of the last step, see
                                               section 4.5
0x0010-0x001F   ``LINE_CFG[e]``        RW      line end e, see section 4.4
0x0100-0x017F   ``ROW_START[i]``       RW      first LU address of row i (bits 10:0)
0x1000-0x1FFF   ``u_lu_mem``           RW      word a: parts at 0x1000 + 2a + p
0x2000-0x2FFF   ``u_ybase_mem``        RW      word a: parts at 0x2000 + 2a + p
0x3000-0x3FFF   ``u_elim_mem``         RW      word a: parts at 0x3000 + 2a + p
0x4000-0x43FF   coefficients           RW      branch k: parts at 0x4000 + 4k + p
0x4400-0x45FF   branch state           RW      branch k: parts at 0x4400 + 2k + p
0x4800-0x4BFF   line memories          RW      end e, slot t: 0x4800 + 2 (16 t + e) + p
0x4C00-0x4CFF   node memories          RW      node n: 0x4C00 + 2n + p
==============  =====================  ======  ===============================================

Part ``p`` of a memory word holds bits ``32p + 31`` to ``32p``. For the line
memories part 1 holds the full flag in bit 0. For the node memories reads
come from ``u_node_mem0`` and writes go to both. After a step, part 0 of node
``n`` holds ``x[n]``, and part 1 is not specified. An address outside the map
reads 0 and ignores a write. Bits outside a register's fields read 0, and
writes to them are ignored.

A write to any part but the last of a memory word goes to a staging register
and not to the memory. A write to the last part writes the whole word, taking
the lower parts from the staging register. The host therefore writes a word's
parts in ascending order. A read reads the memory word and returns the part.
``LAST_CYCLES`` counts from the cycle that accepts a step to the cycle of its
``step_done``, both included, so a refused step counts 2. A core reset clears
it. Writes to ``ID``, ``STATUS``, ``LAST_CYCLES`` and ``LAST_WAITS`` are
acknowledged and ignored. When ``CONTROL`` bits 1 and 2 are written together,
the clear wins, and a flag raised in the same cycle as a bit 3 clear stays
set.

Configuration registers (``FACTORED_SW`` to ``LU_END``, ``LINE_CFG`` and
``ROW_START``) and the memories keep their contents through either reset and
are unknown after power-up until written.

4.2 STATUS
----------

Each bit of ``STATUS`` is a synchronized copy of a core signal, read by the
front end, so it may lag the core by up to three ``cfg_clk`` cycles.

=====  ==================  ==========================================================
Bit    Name                Meaning
=====  ==================  ==========================================================
0      ``core_reset``      the core is in reset
1      ``busy``            a step runs
2      ``factors_valid``   the stored factors belong to ``FACTORED_SW``
3      ``state_valid``     branch state, line words and step position are valid
4      ``overrun``         ``step_start`` came while a step ran (sticky)
5      ``error``           a step was refused (sticky)
6      ``refactored``      the last step refactorized (a refused step clears it)
7      ``rx_wait``         revision 2: line copy waits for a line word
8      ``tx_wait``         revision 2: the branch update is held by a full transmit
                           queue
=====  ==================  ==========================================================

Bits 7 and 8 read 0 in revision 1. In revision 2 each is a core register,
which adds one ``clk`` cycle to the lag, and behaves as follows.

* ``rx_wait`` is set in the ``clk`` cycle after a line-copy read finds the
  slot of an active line end without its word (full flag clear). It stays set
  while line copy goes on and is cleared at the ``clk`` edge at which line
  copy ends, one cycle before the step leaves the copy phase. While several
  words are late it stays high until the last of them has been copied. A step
  whose line words have all been received before line copy reads their slots
  never sets it.
* ``tx_wait`` is high in the ``clk`` cycle after each cycle in which the
  branch update holds a line word for the transmit queue while that queue
  (four words) is full. When the neighbor takes a word from the full queue,
  the bit is still high in the next cycle and low from the cycle after,
  unless the queue has filled again. A neighbor that keeps ``lx_tx_ready``
  high therefore leaves it low, and one that toggles ``lx_tx_ready`` can make
  it alternate. It is low once the branch update has ended, even while up to
  four words wait in the transmit queue after ``step_done``.
* A core reset clears both bits at the end of its first ``clk`` cycle, so they
  read 0 during and after it. Only a read whose sample falls in that first
  cycle can still show the old value beside ``core_reset`` (section 6). A
  configuration reset alone leaves them unchanged, and a wait that goes on
  through it still reads 1 afterwards.

A wait shorter than about one ``cfg_clk`` cycle may show in no read, and a
read may show a wait that ended up to three ``cfg_clk`` cycles before. A step
that a neighbor holds for good shows its bit in every read. In revision 3
every wait of the last step, however short, is kept in ``LAST_WAITS``
(section 4.5).

4.3 CONTROL
-----------

A write of 1 to a bit of ``CONTROL`` has the effect below. A write of 0 does
nothing.

=====  ==========================================================================
Bit    Effect
=====  ==========================================================================
0      set ``state_valid``
1      set ``factors_valid``
2      clear ``factors_valid``, so that the next step refactorizes
3      clear ``overrun`` and ``error``
=====  ==========================================================================

4.4 LINE_CFG
------------

Each line end of this solver has one register.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
7:0      branch      line-end branch whose history this end receives
11:8     far_end     line end number at the neighbor, put into sent words
16:12    delay       delay in steps modulo 32 (0 means 32)
31       active      the line end is in use
=======  ==========  ========================================================

The slot of a word sent in step ``n`` is ``(n + delay) mod 32``.

4.5 LAST_WAITS
--------------

``LAST_WAITS`` shows whether the last step waited on a neighbor. Revision 3
adds it, and in revisions 1 and 2 its address lies outside the map and reads
0. The two flags are core registers on ``clk`` and are read through the core
like ``LAST_CYCLES``, so they catch a wait of a single ``clk`` cycle and add
no crossing. The bits are listed below.

=======  ===========  ============================================================
Bits     Field        Meaning
=======  ===========  ============================================================
0        ``rx_late``  the core register of ``STATUS`` bit 7 (``rx_wait``) was high
                      in at least one ``clk`` cycle of the last step
1        ``tx_late``  the core register of ``STATUS`` bit 8 (``tx_wait``) was high
                      in at least one ``clk`` cycle of the last step
31:2                  read 0
=======  ===========  ============================================================

Host software reads ``LAST_WAITS`` after ``step_done`` and before the next
``step_start``. A nonzero value means that the step waited on a neighbor's
line word (bit 0) or on the transmit handshake (bit 1), and ``LAST_CYCLES``
gives how long the step took.

A flag is set at the end of each ``clk`` cycle in which its wait register is
high, and holds until it is cleared. A clear in the same cycle as a wait
wins. No wait is lost to it, because both wait registers are low between
steps and ``rx_wait`` rises no earlier than the second cycle of line copy.
After power-up the flags are unknown until the first core reset. The events
that act on the flags are listed below.

===========================  ===================================================
Event                        Both flags
===========================  ===================================================
step accepted                Cleared at the end of the step's first cycle of
                             line copy, which is the second cycle after the
                             cycle that accepts the step. The core serves an
                             access in four cycles, from the one in which it
                             begins the access to the one in which it captures
                             the read data. A step accepted in the last three
                             of them waits for the access, and its line copy
                             begins in the second cycle after the capture.
step refused                 Cleared at the end of the cycle of ``step_error``,
                             the edge at which ``LAST_CYCLES`` becomes 2.
``step_start`` while busy    No change.
core reset                   Cleared at the end of the first ``clk`` cycle of
                             the reset, with ``LAST_CYCLES``. The first read
                             after the reset returns 0.
configuration reset          No change. The first read after the reset returns
                             the flags of the last step.
===========================  ===================================================

5. Register port protocol
=========================

The register port is a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and keeps
them until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, and the block lowers
``reg_ack``. The host raises the next request only after it has seen
``reg_ack`` low. The front end raises ``reg_ack`` only while ``reg_req`` is
high. It raises ``reg_ack`` for an ``ID`` or ``STATUS`` read or write at the
first ``cfg_clk`` edge that samples ``reg_req`` high. For every request it
lowers ``reg_ack`` at the first edge that samples ``reg_req`` low.

The front end passes every other request to the core through a four-phase
handshake with two-stage synchronizers on the request and the acknowledge.
Address, data and read data cross in registers that have no reset and are
held until the other side has seen the request or the acknowledge fall. The
core serves a request only when no step runs. A request that arrives during a
step waits for the step's end.

6. Resets
=========

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins. Each is sampled by a
two-stage synchronizer in its own domain, and the domain's logic is reset by
that synchronizer's output, which is asserted and released on a clock edge. A
port's handshake flops and the logic behind them therefore enter and leave
reset in the same cycle. Each domain is in reset from the second edge of its
clock that samples its reset pin low up to the second edge that samples it
high, and the cycle that begins at that edge is the first out of reset. Each
domain's reset state also crosses to the other domain through a
synchronizer.

The effects of a reset of one domain alone are listed below.

==============================  ==============================================================
Event                           Outcome
==============================  ==============================================================
core reset, any time            The step stops. ``step_busy``, ``step_done``, ``step_error``,
                                ``src_ready``, ``vout_valid``, ``lx_tx_valid`` and
                                ``lx_rx_ready`` are low from the first reset cycle.
                                ``factors_valid``, ``state_valid``, ``overrun``, ``error``
                                and ``refactored`` clear. A word in the receive register
                                or in an output queue is lost.
core reset, register access     The front end holds a request that has no acknowledge
                                while the core is in reset. The core serves it after
                                the reset ends, unless the request has fallen.
                                ``ID`` and ``STATUS`` reads are answered throughout.
cfg reset, any time             ``reg_ack`` is low from the first reset cycle. The core
                                drops a request that it has not served when it sees the
                                request fall or the configuration reset. A write that
                                the core has already made stays made.
wait bits at a core reset       In revision 2 ``rx_wait`` and ``tx_wait`` clear at the end
                                of the first reset cycle and read 0 during and after the
                                reset. A ``STATUS`` read whose sample falls in the first
                                cycle can show bit 0 set beside the old bits 7 and 8.
                                Every later read shows them 0, while bit 0 can still read
                                1 for up to three ``cfg_clk`` cycles after the reset ends.
wait bits at a cfg reset        In revision 2 ``STATUS`` bits 7 and 8 do not change. A
                                wait that goes on through the reset reads 1 in the first
                                ``STATUS`` read after it.
``LAST_WAITS`` at a reset       In revision 3 a core reset clears both flags, and a
                                configuration reset leaves them (section 4.5).
==============================  ==============================================================

After a request has fallen before its acknowledge, or after a configuration
reset, the front end takes a new request only once the acknowledge has been
low for seven ``cfg_clk`` cycles, so that a late acknowledge of the old request
is never taken for the new one. This needs ``clk`` to run at least 1.75 times
as fast as ``cfg_clk``. A request that a core reset interrupts after the core
has served it is served again when the reset ends. A repeated write has the
same effect, and a repeated read returns the register as it is after the
reset, which for ``LAST_CYCLES`` and ``LAST_WAITS`` is 0.

Because every core reset clears ``state_valid``, the host must restore the
branch state, the line words with their full flags, ``STEP_COUNT`` and the
position of its source stream, and then set ``state_valid`` through
``CONTROL``. Until then every step is refused. Because ``factors_valid`` is
clear, the first step after a core reset refactorizes.

7. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given
below.

=======================================  ============================================================
Case                                     Outcome
=======================================  ============================================================
host access during a step                waits without an acknowledge until ``step_done``
host access and ``step_start`` together  an access that the core has begun serving completes first;
                                         otherwise the step starts and the access waits
``step_start`` while busy                ignored, sets ``overrun``
``LAST_WAITS`` read, step accepted       a read that the core began before ``step_start`` returns
                                         the last step's flags, as ``LAST_CYCLES`` returns its
                                         count, because the step clears them only once the access
                                         is done (section 4.5)
``LAST_WAITS`` read, step refused        a read that the core began in the cycle before
                                         ``step_start`` returns both flags 0, because the clear
                                         comes before the capture, and a ``LAST_CYCLES`` read
                                         there returns 2. A read begun earlier returns the last
                                         step's flags and count.
two scatter-adds to one node             applied in branch order; forwarding gives the sequential
                                         result, and close matches stall
line word for a slot not yet copied      held in the receive register, ``lx_rx_ready`` low
line copy of a slot not yet full         the step waits in line copy
two source words for one node            the later word's value is used
``step_start`` during a core reset       ignored, no flag is set
received line word during a core reset   not taken (``lx_rx_ready`` low)
=======================================  ============================================================

8. Scan
=======

Eight scan chains are stitched after placement, seven on ``clk`` and one on
``cfg_clk``. ``scan_in[c]`` feeds chain ``c`` and ``scan_out[c]`` leaves it.
In shift mode (``scan_en`` high) both clocks run at 100 MHz and every clock
gate is open. The RTL ties ``scan_out`` low; the layout connects it.
