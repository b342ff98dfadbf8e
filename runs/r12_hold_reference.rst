..
   ===========================================================================
   r12_hold_reference.rst : release 1.3's hold buffers, runs 34h and 34i
   ===========================================================================

=====================================================
Runs 34h and 34i: port reference of the hold repair
=====================================================

Release 1.3's ECO stage repairs hold at a 20 ps margin, where the grade's
repairs at 12 ps, because sign-off read the hold path from ``scan_in[2]``
into the substitution engine at +7.2 ps at FF while the router read it
above its margin (runs 30 to 32, ``r11_lp_1ghz.rst``). At 20 ps the stage
added 1,886 hold buffers. This record counts them by path class, traces
the gap on that path to the clock reference of the port delays, and lays
out a fix behind the setting ``FLOW_HOLD_PORT_REFERENCE``. Release 1.3
stays as released.

1. Hold buffers of release 1.3
==============================

The buffers that the ECO stage added are counted below by
``lp/hold_classes.py``, which compares the finished netlist with the ECO
netlist, takes every new ``holdN`` cell and follows its paths through the
netlist to their registers and ports. A buffer counts as scan where its
paths end at a scan input or enable (``SI``, ``SE``) or start at
``scan_in`` or ``scan_en``, and as port where a port is among its starts
or ends. The final netlist, after Vt recovery, gives the same counts.

====================  =====  ==================================================
Class                 Count  Paths
====================  =====  ==================================================
Scan, internal        1,799  one chain flop's output to the next flop's ``SI``
Functional, port         43  ``reg_addr``, ``reg_wdata`` and ``reg_we`` into
                             ``u_reg_port``'s crossing registers
Functional, internal     43  synchronizer stages and short register paths
Scan, port                1  the ``scan_en`` tree, at FF in the shift mode
Total                 1,886
====================  =====  ==================================================

A timing query through each port buffer on the ECO database confirmed that
the worst hold path of all 43 functional port buffers starts at the
register port's inputs. The scan internal class holds 95% of the buffers.
Its paths start and end at registers, so no port delay reaches them: they
were read between 12 and 20 ps and were padded only because the margin was
raised. The ``scan_in[2]`` path itself took no buffer; the repair resized
``hold5856`` from ``BUFx2`` to ``BUFx4``.

2. Cause
========

The constraints count each port's budget from the register nearest the
mean clock arrival, which the helper of ``constraints/func_1ghz.sdc`` and
``constraints/shift.sdc`` names with ``-reference_pin`` once the tree is
built. The ECO stage reads the constraints in ``flow/setup.tcl`` before
the extraction is loaded, so the router's helper ranks the registers on a
tree timed without wires, and picks one register for both corners. It
picked ``spare_25_flop/CLK`` for every ``clk`` port in both modes, which
on that tree lay within 0.34 ps of both means (the first by name among
three equal ones). On the extracted tree that flop sits 9.2 ps after the
mean at FF (174.5 ps against 165.3 ps, midway between early and late, on
sign-off's parasitics). Sign-off reads its parasitics first and then the
constraints, in one session per mode and corner, so at FF it counts from a
register at the FF mean, and the lines of its timing run on run 32's final
DEF read::

   reference  clk  u_subst_engine/u_vout_queue/word[2][0]$_DFFE_PP_/CLK  0.165318
   slack  min  hold  0  0.012929  u_subst_engine/ring_acc[0][5]$_DFF_P_/SI  scan_in[2]

The router's ECO stage held the same port as::

   set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay
       -reference_pin [get_pins {spare_25_flop/CLK}] [get_ports {scan_in[2]}]

The path on release 1.3's final layout is taken apart below, in ps at FF.
Sign-off's row is its own timing run of run 32; the other rows are the
router's reads of the same database with the parasitics named.

==================  ===========  ==================  =========  =========  ======
Timing              Parasitics   Reference register  Reference  Capture    Slack
                                                     (early)    (late)
==================  ===========  ==================  =========  =========  ======
Sign-off            sign-off's   ``word[2][0]``      152.57     184.79     +12.93
Router, released    sign-off's   ``spare_25_flop``   162.08     184.77     +22.46
Router, released    own          ``spare_25_flop``   149.30     168.45     +24.93
Router, fixed       sign-off's   at the FF mean      152.63     184.77     +13.02
Router, fixed       own          at the FF mean      142.43     168.45     +18.06
==================  ===========  ==================  =========  =========  ======

The capture flop trails sign-off's reference by 32.2 ps, and the released
reference by only 22.7 ps on the same parasitics. Of the 12.0 ps between
the released router and sign-off, 9.4 ps is the reference register, 2.5 ps
the extraction and 0.1 ps the two timers. With sign-off's parasitics and
the fixed reference, the router reads every functional hold end that
sign-off puts under 20 ps at FF within 0.10 ps of sign-off (582 ends),
sign-off's worst of +11.6 ps (``sw_state[7]``) among them, and the shift
mode's worst at +11.1 ps, as sign-off does. On its own extraction the
router still reads these ends 1.2 ps higher on average and 7.0 ps at most,
and the ends of port paths 2.4 ps higher on average and 5.1 ps at most.
Most of that comes from the clock trunk, to which sign-off's extraction
gives 2.5 to 3.8 times the resistance (2,330 ohms against 610 ohms on
``clk_trunk4657``), so the capture flop of ``scan_in[2]`` trails the FF
mean by more there.

3. Fix
======

With ``FLOW_HOLD_PORT_REFERENCE=1``, ``flow/eco.tcl`` sources
``flow/port_reference.tcl`` right after the parasitics are read. For each
mode and clock it takes the rising-edge registers as the helper does,
finds the one nearest the mean at the slow and at the fast corner on the
extracted tree, and sets every port input delay anew with the same value
against these registers: ``-max`` (setup) against the slow corner's, and
``-min`` (hold) against the fast corner's, as sign-off's sessions at SS and
FF count them. It then reads the delays back and stops the stage where any
still names another register. That check failed on the script's first
version, which set the new delays with ``-add_delay``, so that the timer
kept each old delay beside the new one (``cfg_rst_n`` first), and it fails
the same way on a copy of the final script with that change. The
constraints stay as they are.

The setting comes from the environment and is not in the ECO stage's
content sum, because that sum is written by ``flow/flow.mk``, and any
change to that file reruns every stage of every release. A build with the
setting therefore runs in a build folder of its own, and a folder must
never be switched between the two, since make would not rerun the stage.
With the setting off the script is not read, which run 34i checks.

4. Runs
=======

Run 34h is ``make lp-layout`` in ``/var/cache/emt_build/hold_side`` with
``FLOW_HOLD_PORT_REFERENCE=1`` and the ECO margin at the grade's 12 ps, at
4 router and synthesis threads. ``lp/lp.mk`` passes its own margin to the
inner make on the command line, where a margin given to the outer make
does not reach, so the run set ``LP_SETTINGS`` to ``lp/lp.mk``'s own
expression with 12 in place of 20. Its layout is release 1.3's up to the
finished database (the same DEF), and its ECO stage read::

   port reference: clk      ff        mean  154.18 ps, u_refactor_seq/u_fetch/entry[2][20]$_DFFE_PP_/CLK at  154.18 ps
   [INFO RSZ-0046] Found 50 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 36 hold buffers.

Its final DEF has sha256 ``d9a165fb...3dddaa60``. The ECO stage was run
once more with the final version of ``flow/port_reference.tcl``, which
reads the references back in one pass, after its content sum was deleted,
since the script is not among the stage's inputs. It gave the same ECO and
final DEFs.

Run 34i is ``make lp-layout`` in ``/var/cache/emt_build/hold_off`` with
the setting off, at 4 router and synthesis threads. Its final DEF is
release 1.3's, sha256 ``c0bf1413...6fc672b``, and so are its route,
finish and ECO DEFs and its final netlist. Its GDS differs from
``build/lp``'s in the date fields of the library and structure headers
alone. Each run took 12.4 minutes.

The two layouts are compared below. The router's figures are its own
extraction after the ECO stage, with the released reference and with the
fixed one. Release 1.3's sign-off figures are run 32's.

=============================  ============  ============
Figure                         Release 1.3   Run 34h
=============================  ============  ============
ECO hold margin                20 ps         12 ps
Hold buffers added             1,886         36
Scan, internal                 1,799         34
Scan, port                     1             2
Functional, port               43            0
Functional, internal           43            0
Cells resized by the repair    72            15
Routed cells                   51,259        49,409
Router hold FF, released ref.  +19.7 ps      +12.0 ps
Router hold FF, fixed ref.     +13.2 ps      +12.1 ps
Router hold SS, fixed ref.     +38.2 ps      +32.1 ps
``scan_in[2]`` hold FF, fixed  +18.0 ps      +12.4 ps
Router setup SS                +16.6 ps      +16.9 ps
Router setup SS after Vt       +17.9 ps      +17.0 ps
Sign-off hold, FF              +11.1 ps      not run
Sign-off setup, SS             +26.5 ps      not run
=============================  ============  ============

The two scan port buffers of run 34h drive ``scan_en`` to two spare flops.
The router's detailed routing left no violation in either ECO stage.

5. Not checked
==============

Sign-off did not run on run 34h, because release 1.3's configuration
reads ``build/lp``. By the gap of section 2 on this path (5.0 ps with the
fixed reference), sign-off would read the ``scan_in[2]`` path of run 34h,
which the repair left as the finished layout had it, near +7.4 ps at FF,
close to run 30's +7.2 ps at the same margin. The reference fix
alone therefore does not let the margin fall to 12 ps on the router's own
extraction. Run 34h is not a candidate for release until its ECO runs on
parasitics that match sign-off's (the stage reads a sign-off run's
parasitics folder through ``FLOW_ECO_PARASITICS``), or the router's
extraction of the clock trunk is brought to sign-off's. The scan, clock,
Vt, floorplan and equivalence checks did not run on it either.

Hold at SS is timed against the FF register and setup at FF against the SS
register, where sign-off counts both from its own corner's register. Both
sides are far from binding (+32.1 ps and +187.2 ps on run 34h). The TT
corner, which sign-off also times, is not in the router's scenes. The Vt
recovery stage still reads the released reference, and it swaps no clock
cell. ``lp/hold_classes.py`` counts a buffer whose paths start at both
ports and registers as a port buffer, and the timing query of section 1
covered only the buffers of the port and functional classes. It stops on
a netlist without new hold buffers, and on a file that is not a netlist,
as it did when given the ECO DEF.

The folder ``build/signoff/emt_solver_1ghz_lp`` holds a run of the
functional checks without timing or parasitics, so sign-off's figures here
come from the timing run on run 32's final DEF in
``build/signoff/lp_try3``.
