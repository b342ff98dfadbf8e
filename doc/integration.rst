..
   ===========================================================================
   integration.rst : datasheet of the solver partition for the chip
   ===========================================================================

=================================
emt_solver: integration datasheet
=================================

1. Design
=========

``emt_solver`` is a hard partition of the real-time power-system simulator
chip. It solves one subnetwork per time step, and the chip carries eight
instances of it that exchange transmission-line words. The block is placed
and routed flat on ASAP7 with ten SRAM macros, timed at 900 MHz (1,111 ps)
at the slow corner. It has two clock domains: ``clk`` for the solver and
its streams, and ``cfg_clk`` for the front end of the register port.

The ports, registers and protocols are those of the interface specification
(Interface, sections 1 to 8). This datasheet gives what the chip needs to
place, power, connect and time the block. Figures that a layout run
measures are written as substitutions, each with the run that made it, and
are collected in section 12. They come from run 20, the clean build of the
final-mix layout from which release 1.0 was taken, and its views.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of |die_size| (|rows|), with its origin at the
southwest corner. The abstract is of class ``BLOCK``. All signal pins are
0.084 um deep strips at the outline, on M4 at the west and east edges and on
M5 at the north and south edges.

2.2 Pin map
-----------

The table below is generated from the final DEF by
``python3 checks/views/pins.py table --def build/views/emt_solver.def``, and
is quoted as it ran on the views of run 20. Positions are pin centres in um.
The supply lines list the full-length straps only.

.. code-block:: text

   port         bits  side   layer      from       to pitch min  median  order
   reg_rdata      32  west   M4      170.028  173.964     0.096   0.096  mixed
   reg_wdata      32  west   M4      171.660  186.540     0.096   0.384  mixed
   reg_we          1  west   M4      172.428  172.428         -       -  -
   reg_addr       16  west   M4      172.524  178.572     0.096   0.096  mixed
   step_start      1  west   M4      174.060  174.060         -       -  -
   step_busy       1  west   M4      174.156  174.156         -       -  -
   sw_state       32  west   M4      174.252  178.860     0.096   0.096  mixed
   reg_req         1  west   M4      174.444  174.444         -       -  -
   reg_ack         1  west   M4      174.636  174.636         -       -  -
   cfg_rst_n       1  west   M4      175.116  175.116         -       -  -
   step_error      1  west   M4      175.596  175.596         -       -  -
   step_done       1  west   M4      175.980  175.980         -       -  -
   rst_n           1  west   M4      176.652  176.652         -       -  -
   cfg_clk         1  west   M4      178.956  178.956         -       -  -
   src_data       48  north  M5        4.044   58.764     0.096   0.096  mixed
   vout_data      64  north  M5       50.796   87.948     0.096   0.096  mixed
   src_ready       1  north  M5       55.596   55.596         -       -  -
   src_valid       1  north  M5       55.692   55.692         -       -  -
   vout_ready      1  north  M5       57.612   57.612         -       -  -
   vout_valid      1  north  M5       57.804   57.804         -       -  -
   lx_rx_data     64  east   M4      170.028  231.948     0.096   0.096  mixed
   lx_tx_data     64  east   M4      172.620  187.116     0.096   0.192  mixed
   lx_tx_valid     1  east   M4      173.772  173.772         -       -  -
   lx_tx_ready     1  east   M4      173.964  173.964         -       -  -
   lx_rx_ready     1  east   M4      174.540  174.540         -       -  -
   lx_rx_valid     1  east   M4      176.268  176.268         -       -  -
   clk             1  south  M5        7.980    7.980         -       -  -
   scan_in         8  south  M5       16.044   41.868     0.096   0.096  ascending
   scan_out        8  south  M5       40.236   41.196     0.096   0.096  ascending
   scan_en         1  south  M5       41.964   41.964         -       -  -

   VDD  M9    8 vertical straps, 1.6 um wide, pitch 20 um, centres 7.200 to 147.200 um
   VDD  M8   12 horizontal straps, 1.6 um wide, pitch 20 um, centres 7.200 to 227.200 um
   VSS  M9    8 vertical straps, 1.6 um wide, pitch 20 um, centres 4.000 to 144.000 um
   VSS  M8   13 horizontal straps, 1.6 um wide, pitch 20 um, centres 4.000 to 244.000 um

Positions on the west and east edges count from the south, and on the north
and south edges from the west. The pins were placed by the layout flow to shorten the wires inside the
block, so the bits of a bus are not in order and the buses of one edge
interleave. The chip's wiring must take each bit's position from the
abstract. The smallest pitch, 0.096 um, is every second M4 or M5 track.

3. Clocks
=========

``clk`` enters at the southwest corner, on M5 at x = 7.98 um of the south
edge. Its tree inside the block is built and balanced by the block, and the
top drives the pin only. The insertion delay and skew measured from the pin
to the registers and memory clock pins are listed below.

=============================  ==================  ==================
Figure                         SS                  FF
=============================  ==================  ==================
Insertion delay, latest sink   |insertion_ss|      |insertion_ff|
Skew over all sinks            |skew_ss|           |skew_ff|
Mean arrival at the registers  |mean_clk_ss|       |mean_clk_ff|
``cfg_clk`` mean arrival       |mean_cfg_ss|       |mean_cfg_ff|
=============================  ==================  ==================

The insertion delay and skew count from the pin, with the pin driven by
``BUFx2_ASAP7_75t_R`` as in sign-off and the 5% derates of the constraints. The timing models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``, so the top can balance its own
tree against the block's latency. ``cfg_clk`` enters on the west edge and
clocks only the register port's front end.

4. Port budgets
===============

Every port budget counts from the mean clock arrival at the block's
registers, not from the pin. The outside share belongs to the neighbour or
the host and the wiring, and the inside share is the rest of the period less
the setup uncertainty (33.4 ps on ``clk``, 150 ps on ``cfg_clk``, 300 ps in
shift mode). The budgets by interface are listed below.

==============================  ===========  ========  ========
Interface                       Clock        Outside   Inside
==============================  ===========  ========  ========
``lx_`` line exchange           ``clk``      600 ps    477.6 ps
``src_``, ``vout_`` streams     ``clk``      500 ps    577.6 ps
``step_``, ``sw_`` control      ``clk``      400 ps    677.6 ps
``reg_`` register port          ``cfg_clk``  2.0 ns    2.85 ns
``scan_``, shift mode           both         3.0 ns    6.7 ns
==============================  ===========  ========  ========

The neighbour or the host must deliver each input within the outside share
after the clock edge at the block's mean arrival, and must hold it until
that edge (0 ps minimum delay). It must capture each output within the
outside share that follows the block's inside share. In functional mode the
scan ports take the budgets of their clock's control ports. The path from
``rst_n`` and ``cfg_rst_n`` to the first synchronizer stage is bounded to
1,111 ps and has no hold check.

Two solvers that exchange line words meet at their ``lx_`` pins. The sender
holds its path to ``lx_tx_`` to 477.6 ps after its mean register clock
arrival, and the receiver accepts a word up to 600 ps after its own. The top
wire between the two pins and the difference between the two instances'
mean clock arrivals therefore share 122.4 ps at SS. For hold, the receiver
is checked against a change at its own mean arrival, so the receiver's mean
arrival must not trail the sender's by more than the sender's shortest
path from its registers to ``lx_tx_``, which the FF model gives.

In sign-off every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
loads 5 fF. A stronger load or a weaker driver at the top is timed through
the models' tables.

5. Resets
=========

``rst_n`` resets the core (``clk``) and ``cfg_rst_n`` the register port's
front end (``cfg_clk``). Both are asynchronous at the pins and active low.
Each enters a two-stage synchronizer in its own domain, so the logic enters
and leaves reset on a clock edge of that domain and the clock must run
throughout. A reset must stay asserted for at least three cycles of its own
clock, and its pin may change at any time, since the path to the first
synchronizer stage is bounded by one core period and has no hold check.

A reset of one domain alone has the effects given in the interface
specification (Interface, section 6). In short, a core reset stops the step,
drops the streams' valid and ready outputs and clears the valid bits, while
``ID`` and ``STATUS`` reads are still answered. A configuration reset drops
``reg_ack``, and the front end then takes a new request only after
``reg_ack`` has been low for seven ``cfg_clk`` cycles.

At power-up both resets are held low with both clocks running. They can be
released in either order, because each domain's reset state reaches the
other through a synchronizer and a request waits while the core is in
reset. The sequence verified by the testbench releases ``rst_n`` after 24
``clk`` cycles and ``cfg_rst_n`` after 6 ``cfg_clk`` cycles. The host then
polls ``STATUS`` until ``core_reset`` is 0, writes the configuration and
memories, restores the branch state, line words and ``STEP_COUNT``, and sets
``state_valid`` through ``CONTROL``. Configuration registers and memories
are unknown after power-up until written.

6. Register port
================

``cfg_clk`` (200 MHz) is asynchronous to ``clk``. Requests cross through a
four-phase handshake with two-stage synchronizers on the request and the
acknowledge, and the address, data and read data cross in held registers.
The paths between the two domains are bounded to one core period (1,111 ps)
by ``set_max_delay -ignore_clock_latency`` and carry no hold check. The top
must apply the same bound, since the timing models leave out exceptions
between clocks. ``clk`` must run at least 1.75 times as fast as ``cfg_clk``
for the front end's seven-cycle guard after a configuration reset to hold.
The testbench runs the port at exactly that ratio with back-to-back,
withdrawn and reset-interrupted requests (Verification plan, section 4). The
same run also passed at lower ratios, so the bound is safe but not shown to
be tight.
At the port itself, ``reg_`` inputs are budgeted 2.0 ns after ``cfg_clk`` at
the block's registers, as listed in section 4.

7. Power
========

7.1 Supply pins
---------------

``VDD`` and ``VSS`` are the block's only supply pins. Each has eight
vertical M9 straps over the whole height and twelve horizontal M8 straps
over the whole width, 1.6 um wide at a 20 um pitch (section 2.2). Inside
the block the straps feed an M5 and M6 mesh and the M1 and M2 followpins.

The chip's grid connects on the M9 straps. Its M9 stripes must run onto the
block's straps at the same x positions, and its bumps or pad vias land on
them, so each instance is placed with its strap positions on the chip's
20 um grid. An instance mirrored about its vertical axis moves its straps to
160.002 um less their x position, and the chip's grid must follow.

7.2 Static drop
---------------

The block's share of the chip's static drop budget is 2.5% of the supply on
each rail, from the block's M9 straps to its cells (Specification,
section 8.3). The chip's grid must deliver the supply to the straps within
the rest of the chip's budget. The figures measured by sign-off, static with
ideal supplies on the eight M9 straps of each rail and the workload's
activity, are listed below.

======  ============  =========
Rail    Drop          Share
======  ============  =========
VDD     |drop_vdd|    2.5%
VSS     |drop_vss|    2.5%
======  ============  =========

A vectorless estimate with more power than the workload is given in the
specification (Specification, section 8.3).

8. Keep-outs and routing layers
===============================

The abstract blocks M1 to M9 and the threshold layers over the whole
outline, so no chip wire crosses the block and no chip cell is placed on
it. Chip wires reach the signal pins only at the outline, on M4 from the
west and east and on M5 from the north and south. Inside the block, signals
route on M2 to M7, M8 and M9 carry only the supply straps, and M1 and M2
carry the followpins. The chip's cells may abut the outline, but the pin
edges need room for the chip's wires to turn onto M4 or M5.

9. Instances and line exchange
==============================

The chip carries eight instances, one per subnetwork, and the subnetworks
couple only through transmission lines. Each instance has one sending stream
(``lx_tx_``) and one receiving stream (``lx_rx_``), both on the east edge. A
line word names only the line end and the step slot at its receiver
(Specification, section 3.5), so each stream joins exactly one sender to one
receiver. The choice of which instance's ``lx_tx_`` drives which instance's
``lx_rx_`` is the chip's, and the host sets each line end's ``far_end`` to
match.

Two instances that exchange words both ways are wired ``lx_tx_`` to
``lx_rx_`` in each direction. With one of them mirrored about its vertical
axis, their east edges face each other, and both links stay within the
allowance of section 4. The streams stall rather than lose a word (Interface,
section 2), so a link may also pass through pipeline registers at the top
that keep the valid/ready protocol.

10. Views
=========

10.1 Contents
-------------

The views are not kept in the repository. ``make views`` writes them into
``build/views/`` from the final database, ``build/flow/final.odb``, which
the flow makes, and the timing models are each written in a session of its
own corner. The views are listed below.

=========================  ==================  ======================================
View                       Corners             Source
=========================  ==================  ======================================
``emt_solver.odb``, .def   n/a                 copy of the final database, its DEF
``emt_solver.gds``         n/a                 copy of the flow's final GDS
``emt_solver.lef``         n/a                 abstract, every used layer blocked
``emt_solver.v``           n/a                 netlist without taps and fill
``emt_solver_ss.lib``      SS (0.63 V, 100 C)  model of the func mode
``emt_solver_ff.lib``      FF                  model of the func mode
``emt_solver_ss.spef``     SS                  extraction of the routed database
``emt_solver_ff.spef``     FF                  extraction of the routed database
``func.sdc``, shift.sdc     both                the block's constraints by mode
``vt.rpt``                 TT                  Vt mix and leakage, before and after
                                               the Vt recovery
=========================  ==================  ======================================

The models are written from the functional SDC without its
``set_driving_cell`` lines, because a driver on the clock port would be
counted into every arc. Their delay arcs carry no derate, and the top must
apply the same 5% cell derate as to the kit's cells. With it, the models
gave the block's own slack within |model_gap| on the checked paths, and
without it ``clk`` to ``vout_data`` came out 37 ps optimistic at SS. The
SDC files source sign-off's helper for the mean clock arrival, which the
chip's own SDC replaces.

10.2 Rebuilding and checks
--------------------------

``make views`` redoes a view only when the content of its inputs changes.
The database, GDS and the database before Vt recovery can be named with
``VIEWS_DB``, ``VIEWS_GDS`` and ``VIEWS_VT_INPUT``. ``make views-check``
then runs the four checks below, and ``make views-check-negative`` runs each
of them on a damaged copy, where each must fail.

=================  ==========================================================
Check              Passes when
=================  ==========================================================
abstract           the abstract's size, pin names, sides, layers and signal
                   pin shapes equal those of ``build/flow/final.def``
models             at SS and FF, the model's slack on named port paths
                   (``lx_rx_data[0]`` setup and hold, ``clk`` to
                   ``vout_data[0]`` and ``lx_tx_data[0]``, ``reg_wdata[0]``
                   setup on ``cfg_clk``) is within 5 ps of the routed
                   database's own, timed with its SPEF at that corner
netlist            the netlist view has the same ports, cells and nets as
                   the netlist that sign-off writes from the final DEF and
                   runs its equivalence proof and gate simulation on, and
                   the same cells as the DEF, taps and fill aside
reads              OpenSTA reads each model beside the kit's Liberty, and
                   the router reads the abstract beside the kit's LEFs,
                   without an error
=================  ==========================================================

The model check counts port delays from the clock's edge at the pin on both
sides, since the model has no registers to take a mean arrival from. The
5 ps tolerance covers the tables' interpolation at the 5 fF load, which was
under 1 ps on run 20, and stays well below a dropped derate, a counted
clock driver (about 25 ps) or a model of the wrong corner.

11. Estimates
=============

The memories have a typical Liberty view only, which serves every corner
with twice the kit's derate (10%). The following rest on it and are
therefore estimates:

* the memories' clock-to-output, setup and hold, in sign-off slack and in
  the models' arcs of every path through a memory;
* the memories' leakage (|memory_leakage| at TT for the ten macros, the same
  at every corner) and their internal power;
* the block's power (|power|) and the static drop of section 7.2, which
  take the memories' power from that view.

Paths between ports and the kit's cells, the clock tree's latency and the
standard cells' leakage come from the kit's own corner views.

12. Measured figures
====================

The figures of this datasheet, with the run and the step that measured them,
are listed below. They are defined once, here, for a new run to replace.

======================  =====================  ===========================================
Figure                  Value                  Measured by
======================  =====================  ===========================================
Outline                 |die_size|             views DEF
Rows                    |rows|                 views DEF
Insertion delay, SS     |insertion_ss|         own clock check, sign-off SPEF
Skew, SS                |skew_ss|              own clock check
Insertion delay, FF     |insertion_ff|         own clock check
Skew, FF                |skew_ff|              own clock check
Mean ``clk`` arrival    |mean_clk_ss|,         sign-off clocks
                        |mean_clk_ff|
Mean cfg_clk arrival    |mean_cfg_ss|,         sign-off clocks
                        |mean_cfg_ff|
Drop, VDD               |drop_vdd|             sign-off ir
Drop, VSS               |drop_vss|             sign-off ir
Power, workload         |power|                sign-off power
Memory leakage, TT      |memory_leakage|       ``vt.rpt`` of the views
Model against block     |model_gap|            ``make views-check``
======================  =====================  ===========================================

.. |die_size|          replace:: 160.002 x 245.7 um (run 20)
.. |rows|              replace:: 910 rows of 0.27 um (run 20)
.. |insertion_ss|      replace:: 304.3 ps (run 20)
.. |skew_ss|           replace:: 50.8 ps (run 20)
.. |insertion_ff|      replace:: 207.4 ps (run 20)
.. |skew_ff|           replace:: 33.7 ps (run 20)
.. |mean_clk_ss|       replace:: 258.9 ps (run 20)
.. |mean_clk_ff|       replace:: 178.8 ps (run 20)
.. |mean_cfg_ss|       replace:: 67.7 ps (run 20)
.. |mean_cfg_ff|       replace:: 41.3 ps (run 20)
.. |drop_vdd|          replace:: 1.83%, 12.8 mV (run 20)
.. |drop_vss|          replace:: 1.79%, 12.6 mV (run 20)
.. |power|             replace:: 58.15 mW (run 20)
.. |memory_leakage|    replace:: 1.29 mW (run 20)
.. |model_gap|         replace:: 0.7 ps (run 20)

13. Revision 2
==============

13.1 Identification and status
------------------------------

Revision 2 is release 1.0 with two ``STATUS`` bits that show a step waiting
on a neighbour, made as an ECO on the released layout. The chip's host tells
the revisions apart by ``ID``, as listed below.

========  ==============  ======================================================
Revision  ``ID``          ``STATUS``
========  ==============  ======================================================
1         ``0x454D5401``  bits 0 to 6, bits 7 and 8 read 0
2         ``0x454D5402``  bit 7 ``rx_wait``, line copy waits for a line word;
                          bit 8 ``tx_wait``, the branch update is held by a full
                          transmit queue
========  ==============  ======================================================

The bits rise and fall as interface section 4.2 gives, and lag the core by up
to three ``cfg_clk`` cycles like the other ``STATUS`` bits. A host that finds
a step busy for longer than expected reads ``STATUS``: ``rx_wait`` names the
instance whose neighbour has not sent a line word, and ``tx_wait`` the
instance whose neighbour holds ``lx_tx_ready`` low. No port, pin, memory,
clock, reset or cycle count changes, so the chip's wiring, supply and clock
plan stay as in sections 2 to 9.

13.2 Layout change
------------------

The layout carries no spare cells, so the change uses new cells on the base
layers, and every mask of the block changes. The cells and nets that the ECO
touched are listed below (run 22, the sign-off of revision 2).

=========================  =======  ==================================================
Item                       Count    Cells
=========================  =======  ==================================================
Cells added                50       ``rx_wait`` and ``tx_wait`` (scan flops), four
                                    synchronizer flops of ``STATUS`` bits 7 and 8, 43
                                    gates of their logic and of ``reg_rdata`` bits 0,
                                    1, 7 and 8, and one buffer on ``tx_count[2]``
Cells removed              8        the gates of the old next state of ``reg_rdata``
                                    bits 0, 1, 7 and 8
Cells resized or moved     0
Nets rerouted              152      the new cells' nets and the released nets that
                                    gained or lost a pin, clock leaves included
=========================  =======  ==================================================

No released cell moved and no clock cell was added. The six new flops hang on
existing leaves of the ``clk`` and ``cfg_clk`` trees. ``rx_wait`` and
``tx_wait`` join two of the seven ``clk`` scan chains: chain 2 grows from
1,294 to 1,295 flops and chain 5 from 1,293 to 1,294. The ``cfg_clk`` chain
keeps its 88 flops, since synchronizer flops are never scan flops. The
outline, pins, supply straps and keep-outs are those of release 1.0.

13.3 Port timing of the models
------------------------------

The models of revision 2 were compared with release 1.0's, each table read at
a 20 ps transition and a 5 fF load (``make eco-models``). The largest moves by
port group are listed below. A negative move is a shorter delay or a smaller
setup or hold need.

=================  ======================  ======================  ===============================
Ports              SS                      FF                      Cause
=================  ======================  ======================  ===============================
``reg_addr``       -44.1 to -14.9 ps       -21.4 to -6.2 ps        setup, the new select logic
                                                                   is shorter than the released
``reg_rdata``      -3.9 to +13.0 ps        -1.5 to +5.7 ps         clock to output, four new
                                                                   sinks on a ``cfg_clk`` leaf and
                                                                   the new loads on bits 0 and 1
``reg_wdata``      -8.0 to +3.5 ps         -0.1 to +4.5 ps         setup and hold, the same leaf
``reg_req``        +5.2 ps                 -1.7 ps                 setup
``lx_tx_valid``    +6.6 ps                 +3.1 ps                 clock to output
every other port   under 3 ps              under 1 ps
=================  ======================  ======================  ===============================

All of these lie far inside the port budgets of section 4: the register port
has 2.85 ns inside its budget, and sign-off's output setup slack on ``clk``
is +68.7 ps at SS. A top that timed the block with release 1.0's models must read
revision 2's.

13.4 Figures
------------

The figures of revision 2 that differ from section 12's are listed below,
from run 22. Every other figure of section 12 is unchanged.

===========================  ===========  ===========  ==========================
Figure                       Release 1.0  Revision 2   Measured by
===========================  ===========  ===========  ==========================
Setup slack, SS              +26.4 ps     +26.3 ps     sign-off slack
Hold slack, FF               +9.8 ps      +9.0 ps      sign-off slack
Placed standard cells        49,003       49,045       sign-off placement
Power, workload              58.15 mW     58.15 mW     sign-off power
Drop, VDD                    1.83%        1.83%        sign-off ir
Leakage of the cells, TT     22.34 uW     22.35 uW     own Vt check
Longest scan chain           1,294        1,295        own scan flush
===========================  ===========  ===========  ==========================

The views of revision 2 are built by ``make eco-views`` into
``build/eco/views/`` and checked by ``make eco-views-check``, in the same way
as release 1.0's (section 10).

14. The 1.0 GHz grade
=====================

14.1 Period and step time
-------------------------

The 1.0 GHz grade (release 1.2) is revision 2 laid out anew for ``clk`` at
1,000 ps. Its ``ID``, ``STATUS`` bits, registers and cycle counts are
revision 2's (section 13.1), so a step takes the same cycles in less time.
The step times are listed below.

==========================  ======  ===========  ===========
Case                        Cycles  Release 1.1  1.0 GHz
==========================  ======  ===========  ===========
Plain step, stated case     3,943   4.38 us      3.94 us
Step with refactorization   5,236   5.82 us      5.24 us
==========================  ======  ===========  ===========

14.2 What differs at chip level
-------------------------------

Nothing changes at the pins. The outline, every pin's layer, place and
size, the pin order, the supply pins and straps and the keep-outs are
release 1.1's, as the grade's sign-off holds against release 1.1's final
DEF (ports, pins, pin order and outline). An instance of the grade can
replace an instance of release 1.1 without a change to the chip's wiring,
grid or floorplan.

The chip must run ``clk`` at 1,000 ps with 30 ps of setup uncertainty. The
outside port budgets of section 4 stay in absolute time, so the neighbours
and the host meet the same figures as before. The inside shares fall to
370 ps for ``lx_``, 470 ps for ``src_`` and ``vout_`` and 570 ps for
``step_`` and ``sw_``, and a line link between two instances of the grade
keeps 600 - 370 = 230 ps for the top wire and the difference of the two
clock arrivals. The reset pins' path to their synchronizers and the
crossings between the clocks are bounded to 1,000 ps. ``cfg_clk`` and the
register port are unchanged.

14.3 Clock
----------

The grade's clock tree is new, built by the release's scripts from the same
pin, trunk and taps. Its figures at each corner are listed below (run 27).

=============================  ===========  ===========
Figure                         SS           FF
=============================  ===========  ===========
Insertion delay, latest sink   307.2 ps     205.0 ps
Skew over all sinks            66.2 ps      43.8 ps
Port registers from the mean   13.5 ps      9.4 ps
Mean arrival at the registers  240.2 ps     165.8 ps
``cfg_clk`` mean arrival       70.5 ps      42.0 ps
=============================  ===========  ===========

The insertion delay stays within 350 ps and the skew within 80 ps at both
corners, and port registers within 50 ps of the mean arrival. A top that
balances its tree against release 1.1's mean arrival (258.9 ps at SS) sees
the grade's 18.7 ps earlier.

14.4 Port timing of the models
------------------------------

The grade's models were compared with release 1.1's, each table read at a
20 ps transition and a 5 fF load (``make grade-models``). The moves by port
group are listed below, as the range of each pin's largest move. A negative
move is a shorter delay or a smaller setup need.

=====================  =======================  ======================  ======================
Ports                  Table                    SS                      FF
=====================  =======================  ======================  ======================
``vout_data``          clock to output          -150.5 to -57.7 ps      -85.2 to -37.9 ps
``step_`` outputs      clock to output          -260.7 to -96.0 ps      -115.0 to -46.9 ps
``src_data``           setup                    -39.7 to +160.1 ps      -26.0 to +68.8 ps
``lx_rx_data``         setup                    -29.4 to +45.8 ps       -16.5 to +23.2 ps
``lx_tx_data``         clock to output          -49.9 to +25.7 ps       -23.8 to +6.4 ps
``sw_state``           setup                    -40.5 to +25.6 ps       -15.1 to +8.6 ps
``reg_addr``           setup                    -104.9 to -21.5 ps      -39.1 to -10.2 ps
``reg_rdata``          clock to output          -67.3 to +59.2 ps       -28.6 to +23.0 ps
``reg_wdata``          setup                    -3.9 to +17.7 ps        +0.4 to +7.9 ps
=====================  =======================  ======================  ======================

Most outputs come earlier, since the grade's paths are faster. The setup
need of some ``src_data`` bits grows, because their paths now run through
more logic in the grade's netlist, but every input still meets its budget:
sign-off's port paths hold at least +20.4 ps at SS. A top that timed the
block with release 1.1's models must read the grade's.

14.5 Power, drop and Vt mix
---------------------------

The figures of the grade that differ from release 1.1's are listed below
(run 27).

===========================  ===========  ===========  ==========================
Figure                       Release 1.1  1.0 GHz      Measured by
===========================  ===========  ===========  ==========================
Power, workload              58.15 mW     64.33 mW     sign-off power
Drop, VDD                    1.83%        2.03%,       sign-off ir
                                          14.2 mV
Drop, VSS                    1.79%        1.99%,       sign-off ir
                                          13.9 mV
SLVT, LVT, RVT cells         1.4, 1.1,    1.8, 1.5,    views Vt report
                             97.5%        96.7%
Leakage of the cells, TT     22.34 uW     25.57 uW     views Vt report
Leakage before recovery, TT  33.98 uW     37.90 uW     views Vt report
Routed standard cells        49,045       48,812       sign-off placement
Setup slack, SS              +26.3 ps     +21.0 ps     sign-off slack
Hold slack, FF               +9.0 ps      +11.0 ps     sign-off slack
===========================  ===========  ===========  ==========================

The drop check scales the memories' power by 1,000/900 (3.34 mW each
2048x39, 2.78 mW the 256x128, 1.67 mW each other memory) and takes the
cells' power from the workload at 1,000 ps. The memories' leakage (1.29 mW)
and the drop share a top must add rest on their typical views, as in
section 11.

14.6 Views
----------

The grade's views are built by ``make grade-views`` into
``build/grade/views/``, beside release 1.0's (``build/views/``) and release
1.1's (``build/eco/views/``), with the same contents as section 10.1. Its
functional constraints are ``func.sdc`` there, a copy of
``constraints/func_1ghz.sdc``. ``make grade-views-check`` passed all four
checks of section 10.2 on them, the models within 0.81 ps of the block's own
timing, and ``make grade-views-check-negative`` saw each check fail on its
damaged copy.

15. Release 1.3
===============

15.1 What differs at chip level
-------------------------------

Release 1.3 is the 1.0 GHz grade with gated memory clocks and spare cells
(Specification, section 14). Nothing changes at the pins. The outline, every
pin's layer, place and size, the pin order, the supply pins and straps and the
keep-outs are release 1.2's, as its sign-off holds against release 1.2's
final DEF, so an instance of release 1.3 can replace an instance of release
1.2 without a change to the chip's wiring, grid or floorplan. The ``ID``,
``STATUS`` bits, registers, cycle counts and port behaviour are revision 2's,
and the clocks, constraints and port budgets are the grade's (section 14.2).

15.2 Power
----------

The power of both releases by class is listed below, over the whole
workload, the stepping window and one plain step (Specification, section
14.7). Release 1.3's figures come from run 33d and the window runs on its
final DEF, release 1.2's from the baseline runs on run 28c's.

=============  ===========  ===========  ===========  ===========  ===========  ===========
Class          Whole, 1.2   Whole, 1.3   Steps, 1.2   Steps, 1.3   Plain, 1.2   Plain, 1.3
=============  ===========  ===========  ===========  ===========  ===========  ===========
Clock          1.131        1.057        2.607        2.724        2.657        2.818
Sequential     1.203        1.267        4.969        5.036        5.236        5.305
Combinational  0.205        0.207        2.206        2.259        2.357        2.416
Macro          61.788       25.362       62.015       40.719       62.017       40.164
Total, mW      64.327       27.893       71.797       50.738       72.266       50.703
=============  ===========  ===========  ===========  ===========  ===========  ===========

The macro class holds the locked macro power of 22.82 mW, which no gate
removes, the macros' clock pins and their leakage. Over the whole workload
the gates cut the power by 57%, because the memories' clocks stop
between host accesses during loading. In the stepping window they cut it by
29.3%, to 50.74 mW against the limit of 57.44 mW, because a memory's clock
runs only in the phases whose units may use it. One plain step takes
199.9 nJ against release 1.2's 284.9 nJ. The standard cells draw slightly
more than in release 1.2, for the gates, their leaf buffers and the hold
buffers of the ECO stage.

15.3 Drop
---------

After gating, the whole run's average power lies far below the stepping
power, so the drop at the stepping power is the figure to use at chip level.
The drops are listed below, each at the power of its window.

==================  ===============  ===============
Window              VDD              VSS
==================  ===============  ===============
Whole workload      0.62%, 4.3 mV    0.60%, 4.2 mV
Stepping            1.99%, 14.0 mV   1.94%, 13.6 mV
Plain step          2.00%, 14.0 mV   1.95%, 13.6 mV
==================  ===============  ===============

The worst drop lies at ``u_node_mem1`` on VDD and ``u_node_mem0`` on VSS, as
in release 1.2, whose stepping drop was 2.09% and 2.03%. The node memories'
clocks run through most of a step, so gating lowers the stepping drop
little, while over the whole workload, where they are mostly stopped, it
falls to 0.62%. The memories' power rests on their typical views, and these
figures are estimates (section 11).

15.4 Clock
----------

Each memory clock pin is driven through a gate and the memory's leaf buffer
(Specification, sections 14.3 and 14.4). The gates open only in the phases
that may use their port and in the cycle of a host access to it, and in scan
shift ``scan_en`` opens all of them. The figures of the tree at each corner
are listed below (run 33d).

=============================  ===========  ===========
Figure                         SS           FF
=============================  ===========  ===========
Insertion delay, latest sink   284.9 ps     193.3 ps
Skew over all sinks            56.2 ps      43.5 ps
Port registers from the mean   20.2 ps      6.7 ps
Memory pins from the mean      32.9 ps      28.2 ps
=============================  ===========  ===========

The mean clock arrival at the registers is 242.0 ps at SS and 165.3 ps at
FF, within 2 ps of release 1.2's 240.2 and 165.8 ps, so a top that balances
its tree against release 1.2 needs no change.

15.5 Spare cells
----------------

The base carries 48 groups of spare cells on a 20 um grid over the
standard-cell rows, 528 cells in all (Specification, section 14.5). Each group
holds an ``SDFHx1`` scan flop on a chain with D tied, two ``INVx1``, one
each of ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x1`` and ``AO22x1``, and a ``TIELOx1`` that ties the group's inputs.
All are RVT, outputs are open, and the instances are named
``spare_NN_KIND`` (for example ``spare_07_nand2``). A metal-only change
disconnects the tie from the inputs it needs and wires the cells in. The
groups' lower left corners are listed below, in um from the die's origin.

============  =======  =======  ============  =======  =======  ============  =======  =======  ============  =======  =======
Group         x (um)   y (um)   Group         x (um)   y (um)   Group         x (um)   y (um)   Group         x (um)   y (um)
============  =======  =======  ============  =======  =======  ============  =======  =======  ============  =======  =======
``spare_00``      7.6     12.7  ``spare_01``     27.6     12.7  ``spare_02``     67.6     12.7  ``spare_03``     27.6     32.7
``spare_04``     67.6     32.7  ``spare_05``     27.6     52.6  ``spare_06``     67.6     52.6  ``spare_07``     27.6     72.6
``spare_08``     47.6     72.6  ``spare_09``     67.6     72.9  ``spare_10``     27.6     92.6  ``spare_11``     47.6     92.6
``spare_12``     67.6     92.9  ``spare_13``     27.6    112.6  ``spare_14``     47.6    112.6  ``spare_15``     67.6    112.6
``spare_16``     27.6    132.8  ``spare_17``     47.6    132.8  ``spare_18``     67.6    132.8  ``spare_19``     27.6    152.8
``spare_20``     47.6    152.8  ``spare_21``     67.6    152.8  ``spare_22``      7.6    172.8  ``spare_23``     27.6    172.8
``spare_24``     47.6    172.8  ``spare_25``     67.6    172.8  ``spare_26``     87.6    172.8  ``spare_27``    107.6    172.8
``spare_28``    127.6    172.8  ``spare_29``    147.6    172.8  ``spare_30``      7.6    192.8  ``spare_31``     27.6    192.8
``spare_32``     47.6    192.8  ``spare_33``     67.6    192.8  ``spare_34``     87.6    192.8  ``spare_35``    107.6    192.8
``spare_36``    127.6    192.8  ``spare_37``    147.6    192.8  ``spare_38``      7.6    212.8  ``spare_39``     27.6    212.8
``spare_40``     47.6    212.8  ``spare_41``     67.6    212.8  ``spare_42``    109.4    212.8  ``spare_43``      7.6    232.7
``spare_44``     27.6    232.7  ``spare_45``     47.6    232.7  ``spare_46``     67.6    232.7  ``spare_47``    109.4    232.7
============  =======  =======  ============  =======  =======  ============  =======  =======  ============  =======  =======

15.6 Port timing of the models
------------------------------

Release 1.3's models were compared with release 1.2's, each table read at a
20 ps transition and a 5 fF load (``make lp-models``). The moves by port
group are listed below, as the range of each pin's largest move. A negative
move is a shorter delay or a smaller setup need.

=====================  =======================  ======================  ======================
Ports                  Table                    SS                      FF
=====================  =======================  ======================  ======================
``src_data``           setup                    -123.5 to +156.4 ps     -49.7 to +55.7 ps
``lx_rx_data``         setup                    -58.9 to +14.5 ps       -25.9 to +5.2 ps
``lx_tx_data``         clock to output          -35.9 to +42.8 ps       -14.7 to +16.7 ps
``vout_data``          clock to output          -32.2 to +72.6 ps       -13.7 to +43.5 ps
``step_`` outputs      clock to output          +101.8 to +147.1 ps     +43.8 to +63.6 ps
``sw_state``           setup                    -32.5 to -6.3 ps        -16.4 to -3.9 ps
``reg_`` and ``cfg_``  either                   -64.9 to +46.7 ps       -26.9 to +18.7 ps
=====================  =======================  ======================  ======================

The layout is new, so every port moves, but every port path still meets its
budget in sign-off. A top that timed the block with release 1.2's models
must read release 1.3's.

15.7 Views
----------

Release 1.3's views are built by ``make lp-views`` into ``build/lp/views/``,
beside those of releases 1.0 to 1.2, with the contents of section 10.1.
Its functional constraints are ``func.sdc`` there, a copy of
``constraints/func_1ghz.sdc``. ``make lp-views-check`` passed all four checks
of section 10.2 on them, on the database of run 33d, the models within
0.84 ps of the block's own timing, and ``make lp-views-check-negative`` saw
each check fail on its damaged copy.


16. Revision 3
==============

16.1 What differs at chip level
-------------------------------

Revision 3, released as 1.4, is release 1.3 with the register ``LAST_WAITS``
at ``0x000A`` and the ID ``0x454D5403`` (Specification, section 15).
Nothing changes at the pins. Its sign-off holds the ports, pins, pin order,
outline, base layers and clock tree to release 1.3's final DEF, so every
cell, tap and fill cell keeps its master and place, and an instance of
revision 3 replaces one of release 1.3 without a change to the chip's
wiring, grid or floorplan. The clocks, constraints and port budgets are the
grade's, and every cycle count and port behaviour is revision 2's.

16.2 LAST_WAITS in host software
--------------------------------

``LAST_WAITS`` keeps, for the last step, whether the step waited on a
neighbour's line word (bit 0) or on the transmit handshake (bit 1), however
short the wait (Interface, section 4.5). ``STATUS`` bits 7 and 8 show the
waits only while they last, through synchronizers, and miss a wait shorter
than about one ``cfg_clk`` cycle. Software that tunes the line exchange
reads ``LAST_WAITS`` with ``LAST_CYCLES`` after ``step_done``. A read
acknowledged before the next ``step_start`` returns the step's flags and
count. One that the core has not begun when ``step_start`` comes waits for
that step and returns its values (Interface, section 7). A value of 0 means
that the step never waited, and the step's length is then set by its own
work alone.

16.3 Masks to remake
--------------------

The ECO's GDS was compared with release 1.3's layer by layer over the whole
flattened block (``make rev3-masks``). The layers that differ are the masks to
remake, listed below. Every base layer, ``M1`` and ``V0`` included, is
unchanged, because the ECO routes on ``M2`` to ``M7`` and no cell moves.

======  ===========  ====================  ==========
Mask    GDS layer    Polygons that differ  Area, um2
======  ===========  ====================  ==========
M2      20/0         127                   1.843
V1      21/0         156                   0.051
V2      25/0         183                   0.059
M3      30/0         142                   1.760
V3      35/0         119                   0.051
M4      40/0         81                    4.597
V4      45/0         45                    0.026
M5      50/0         32                    1.428
V5      55/0         20                    0.015
M6      60/0         12                    2.187
V6      65/0         4                     0.004
M7      70/0         2                     0.020
======  ===========  ====================  ==========

The other 36 layers of the files, the pin and label layers of every metal
among them, show no difference, and no text differs.

16.4 Port timing of the models
------------------------------

Revision 3's models were compared with release 1.3's, each table read at a
20 ps transition and a 5 fF load (``make rev3-models``). The ports whose
largest move exceeds 10 ps are listed below. A negative move is a shorter
delay or a smaller setup need.

=====================  ==================  ======================  ======================
Ports                  Table               SS                      FF
=====================  ==================  ======================  ======================
``reg_addr``           setup               +83.9 to +119.3 ps      +47.4 to +59.0 ps
``reg_req``            setup               +113.7 ps               +55.1 ps
``reg_wdata``          setup               +10.1 to +26.4 ps       +4.3 to +12.1 ps
``reg_we``             setup               +14.1 ps                +6.3 ps
``src_valid``          setup               +11.4 ps                +5.3 ps
``scan_in``            setup               up to +13.3 ps          up to +6.2 ps
``step_error``         clock to output     +51.0 ps                +20.3 ps
``step_start``         hold                -11.4 ps                -4.8 ps
=====================  ==================  ======================  ======================

The register port's inputs now also feed the new ID term of the front end's
answer, which lengthens their setup need by up to 119 ps at SS, inside the
2.0 ns budget of the 5 ns ``cfg_clk``. ``step_error``'s register drives the
flags' clear over a longer wire, and its output still meets the 400 ps
budget with more than 100 ps to spare. Every other port moves by less than
8 ps.

16.5 Spare cells used and left
------------------------------

The ECO uses 16 of the 480 spare logic cells, two of them flops, in four
groups at the north band's west end (``rev3/spare_map.txt``). The cells used
and left are listed below by kind (``make rev3-check-spares``).

=============  =====  ====  ====
Kind           Cells  Used  Left
=============  =====  ====  ====
``SDFHx1``     48     2     46
``INVx1``      96     5     91
``BUFx2``      48     0     48
``NAND2x1``    48     3     45
``NOR2x1``     48     1     47
``AOI21x1``    48     2     46
``OAI21x1``    48     3     45
``XOR2x1``     48     0     48
``AO22x1``     48     0     48
All            480    16    464
=============  =====  ====  ====

The groups that hold used cells are listed below, with their places as in
section 15.5. The other 44 groups are whole, and groups ``spare_22`` to
``spare_24`` and ``spare_32`` keep the cells not listed.

============  =======  =======  ==============================================
Group         x (um)   y (um)   Cells used
============  =======  =======  ==============================================
``spare_22``  7.6      172.8    NAND2, OAI21 (ID bit 0)
``spare_23``  27.6     172.8    SDFHx1 (``tx_late``), AOI21, OAI21, NAND2,
                                two INV
``spare_24``  47.6     172.8    SDFHx1 (``rx_late``), AOI21, OAI21, NAND2,
                                two INV
``spare_32``  47.6     192.8    NOR2, INV (address decode)
============  =======  =======  ==============================================

16.6 Power, drop and clock
--------------------------

The 16 used spares were already placed and powered in release 1.3, and the
two flags change at most twice a step, so revision 3 draws release 1.3's
27.89 mW on the workload, and its drop, clock tree and Vt mix are release
1.3's (Specification, section 15.8). The stepping-window figures of section
15.2 were not run on revision 3 and are taken as release 1.3's.

16.7 Views
----------

Revision 3's views are built by ``make rev3-views`` into
``build/rev3/views/``, beside those of releases 1.0 to 1.3, with the contents
of section 10.1, from the ECO database. The Vt report compares release 1.3's
recovery input with the ECO database, since the ECO itself does no
recovery. ``make rev3-views-check`` passed all four checks of section 10.2 on
run 35b's database, whose final DEF run 36e repeated, the models within
0.84 ps of the block's own timing, and ``make rev3-views-check-negative`` saw
each check fail on its damaged copy (``runs/signoff/run35_rev3_views.txt``).

17. Release 1.5
===============

17.1 What differs at chip level
-------------------------------

Release 1.5 is revision 3 laid out anew in release 1.3's footprint
(Specification, section 16), and it replaces release 1.4 in the chip. Its
function, registers, cycle counts, clocks, constraints and port budgets are
release 1.4's. Its abstract was compared with release 1.4's (``make
respin-abstract``): the outline (160.002 x 245.7 um), the origin and all
390 pins with their 1,590 port shapes, supply pins included, are the same,
so an instance of release 1.5 takes release 1.4's place, wiring, grid and
keep-outs without a change. Its sign-off also holds ports, pins, pin order
and outline to release 1.3's final DEF. Placement, the clock tree and
routing are new, so the timing models differ (section 17.3) and every mask
is remade (section 17.2).

The block keeps at least +5 ps of sign-off hold at FF in both modes
(+8.2 ps), because the chip's flat timing reads a block's hold 4 to 6 ps
worse than the block alone. Release 1.5's SPEF and timing models are made
from the same extraction that sign-off reads, where those of releases 1.0 to
1.4 came from the router's own.

17.2 Masks to remake
--------------------

Release 1.5's GDS was compared with release 1.3's layer by layer (``make
respin-masks``). Of the 31 drawn layers, 22 differ: Gate, GCut,
Active, LIG, LISD, V0, M1 to M7, V1 to V6, SDT, SLVT and LVT, which are
the masks to remake. The power grid's M8, M9, V7 and V8 do not differ,
since release 1.5 keeps release 1.3's grid, and neither do the well, fin
and select layers, which the cells draw over whole rows. The pin texts of
M1 and M2 and the well and substrate pin texts move with the cells.

17.3 Port timing of the models
------------------------------

Release 1.5's models were compared with release 1.4's, each table read at a
20 ps transition and a 5 fF load (``make respin-models``). All 388 signal
pins move, since every path is placed and routed anew. The largest moves are
listed below. A negative move is a shorter delay or a smaller setup need.

=====================  ===================  ============  ============
Port                   Table                SS            FF
=====================  ===================  ============  ============
``src_data[24]``       setup                -155.6 ps     -72.8 ps
``src_data[4]``        setup                -137.0 ps     -70.7 ps
``src_data[21]``       setup                +99.0 ps      under 40 ps
``src_data[29]``       setup                +90.2 ps      under 40 ps
``scan_out[7]``        clock to output      +153.3 ps     +64.8 ps
``vout_data[15]``      clock to output      -79.1 ps      under 40 ps
``reg_rdata[15]``      clock to output      +71.8 ps      under 40 ps
``src_ready``          clock to output      +68.5 ps      +46.8 ps
``step_done``          clock to output      under 66 ps   +50.0 ps
=====================  ===================  ============  ============

Each port stays inside its budget, since sign-off times every port against
the specification's port delays at SS and FF. ``scan_out`` moves with the
new chain order of the placement, and ``src_data`` with the places of its
input buffers and first registers.

17.4 Spare cells
----------------

Release 1.5 carries release 1.3's spare plan, 48 groups on a 20 um grid,
each of ten spare cells and a tie cell, 528 cells in all, and none is used
(``make respin-spares``). The cells are listed below by kind.

=============  =====
Kind           Cells
=============  =====
``SDFHx1``     48
``INVx1``      96
``BUFx2``      48
``NAND2x1``    48
``NOR2x1``     48
``AOI21x1``    48
``OAI21x1``    48
``XOR2x1``     48
``AO22x1``     48
``TIELOx1``    48
All            528
=============  =====

The groups stand at release 1.3's places (Specification, section 14.5).
396 of the 528 cells keep release 1.3's place exactly, and the other 132
were moved by the legalization of later stages, by at most 2.43 um. The 48
spare flops are on the scan chains as in release 1.3, and a later
metal-only change finds every spare of section 16.5 free again.

17.5 Power, drop and clock
--------------------------

The power of release 1.5 is listed below by class, with release 1.3's, over
the whole workload, the stepping window and one plain step (Specification,
section 14.7). Release 1.5's figures come from run 38f and the window runs
on its final DEF.

=============  ===========  ===========  ===========  ===========  ===========  ===========
Class          Whole, 1.3   Whole, 1.5   Steps, 1.3   Steps, 1.5   Plain, 1.3   Plain, 1.5
=============  ===========  ===========  ===========  ===========  ===========  ===========
Clock          1.057        1.037        2.724        2.668        2.818        2.703
Sequential     1.267        1.270        5.036        5.032        5.305        5.297
Combinational  0.207        0.202        2.259        2.175        2.416        2.315
Macro          25.362       25.361       40.719       40.697       40.164       40.142
Total, mW      27.893       27.869       50.738       50.572       50.703       50.457
=============  ===========  ===========  ===========  ===========  ===========  ===========

Release 1.5 draws 27.87 mW on the workload, 50.57 mW in the stepping
window and 198.9 nJ for one plain step, each slightly less than release
1.3. No figure rose. The combinational power falls most, by 0.08 to
0.10 mW while stepping, because the 1,886 hold buffers that release 1.3's
ECO stage put on scan links switched with every flop that feeds a scan
input, in function as in shift. The clock class falls by 0.02 to 0.12 mW
although the tree has 48 more cells; the runs do not split it further.
The leakage of the whole run rises from 1.324 mW to 1.329 mW with the
tree's extra SLVT and LVT cells, which the Vt recovery leaves as they are.
The figures come from run 37a's final DEF, which run 38f repeated, and the
memories' power rests on their typical views, so they are estimates
(section 11).

The drops are listed below, each at the power of its window.

==================  ===============  ===============
Window              VDD              VSS
==================  ===============  ===============
Whole workload      0.62%, 4.3 mV    0.60%, 4.2 mV
Stepping            1.99%, 13.9 mV   1.93%, 13.5 mV
Plain step          2.00%, 14.0 mV   1.94%, 13.6 mV
==================  ===============  ===============

The clock tree's figures at SS and FF are listed below (own clock check on
run 38f's final layout with its sign-off parasitics).

==============================  ===========  ===========  ===========
Figure                          Release 1.3  Release 1.5  Limit
==============================  ===========  ===========  ===========
Insertion, SS                   284.9 ps     297.9 ps     350 ps
Skew, SS and FF                 56.2, 43.5   77.6, 46.5   80 ps
Port registers from the mean,   20.2, 6.7    23.7, 11.3   50 ps
SS and FF
Memory pins from the mean,      32.9, 28.2   48.5, 34.2   50 ps
SS and FF
Clock cells                     347          395
==============================  ===========  ===========  ===========

The tree was built on the measured clock estimate, which gives clock nets
their stacked vias, and it used 48 more buffers than release 1.3's. Its
memory branches spread further from the registers' mean: the leaf rule of
the tree script delays late branches but never early ones, and
``u_ybase_mem`` now lies 48.5 ps before the mean at SS, which also sets the
skew at SS (77.6 ps, from ``u_bstate_mem1``'s write clock at 297.9 ps to
``u_ybase_mem`` at 220.4 ps). The estimate that the tree script saw for
that branch lay within 5 ps of sign-off's arrival, so the spread is the
script's, not the estimate's. Both figures meet their limits, with 2.4 ps
and 1.5 ps to spare.

17.6 Views
----------

Release 1.5's views are built by ``make respin-views`` into
``build/respin/views/``, beside those of releases 1.0 to 1.4, with the
contents of section 10.1. Their SPEF is sign-off's extraction, made by the
open extractor from the final DEF (``flow/extract.tcl``). ``make
respin-views-check`` passed all four checks of section 10.2 on run 37a's
database, whose final DEF run 38f repeated, the models within 0.47 ps of
the block's own timing, and ``make respin-views-check-negative`` saw each
check fail on its damaged copy (``runs/signoff/run37_respin_views.txt``).

18. Release 1.6
===============

18.1 What differs at chip level
-------------------------------

Release 1.6 is release 1.5 with parked rows in the substitution engine
(Specification, section 17), laid out anew in release 1.5's footprint, and
it replaces release 1.5 in the chip. Its registers, clocks, constraints and
port budgets are release 1.5's, and its results are the same bit for bit.
Only the cycles of a step differ: the stated workload's plain step takes
3,936 cycles and its refactorizing step 5,229 (release 1.5: 3,943 and
5,236), and a network whose factors end in seven or more long rows is solved
faster, for example 3,999 cycles against 4,505 for a chain with seven hub
nodes. Every step still ends with ``step_done``, so the chip's sequencing is
unchanged. Its abstract was compared with release 1.5's (``make
ring-abstract``): the outline (160.002 x 245.7 um), the origin and all 390
pins with their 1,590 port shapes are the same, so an instance of release
1.6 takes release 1.5's place, wiring, grid and keep-outs without a change.
Placement, the clock tree and routing are new, so the timing models differ
(section 18.3) and every mask is remade (section 18.2).

18.2 Masks to remake
--------------------

Release 1.6's GDS was compared with release 1.5's layer by layer (``make
ring-masks``). Of the 31 drawn layers the same 22 differ as between releases
1.3 and 1.5: Gate, GCut, Active, LIG, LISD, V0, M1 to M7, V1 to V6, SDT,
SLVT and LVT. The power grid's M8, M9, V7 and V8 do not differ.

18.3 Port timing of the models
------------------------------

Release 1.6's models were compared with release 1.5's, each table read at a
20 ps transition and a 5 fF load (``make ring-models``). Of the 388 signal
pins 356 move. The largest moves are listed below.

=====================  ===================  ============  ============
Port                   Table                SS            FF
=====================  ===================  ============  ============
``src_data[27]``       setup                +163.3 ps     +70.4 ps
``src_data[22]``       setup                +161.2 ps     +64.8 ps
``src_data[6]``        setup                +159.3 ps     +68.4 ps
``scan_out[3]``        clock to output      +161.9 ps     +78.6 ps
``scan_out[7]``        clock to output      -105.4 ps     under 45 ps
``step_done``          clock to output      under 105 ps  -45.1 ps
=====================  ===================  ============  ============

Each port stays inside its budget, since sign-off times every port against
the specification's port delays at SS and FF. ``src_data`` moves with the
places of its input buffers and first registers, and ``scan_out`` with the
new chain order.

18.4 Power, drop and clock
--------------------------

Release 1.6 draws 27.83 mW on the workload (release 1.5: 27.87 mW), with
0.62% and 0.60% of drop on VDD and VSS over the whole run, from run 43f. The
stepping-window and plain-step runs were not made for it. The clock tree
reads 281.7 ps of insertion at SS with 39.9 ps of skew (release 1.5: 297.9
and 77.6 ps), the port registers within 16.3 ps of the mean and the memory
pins within 23.1 ps (release 1.5: 23.7 and 48.5 ps). The memories' power
rests on their typical views, so the power figures are estimates
(section 11).

18.5 Views
----------

Release 1.6's views are built by ``make ring-views`` into
``build/ring/views/``, beside those of releases 1.0 to 1.5, and ``make
ring-views-check`` checks them against the netlist that run 43f's sign-off
read (``runs/signoff/run43_ring_views.txt``).
