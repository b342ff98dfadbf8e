..
   ===========================================================================
   r04_first_signoff.rst : first whole sign-off on the routed design
   ===========================================================================

===========================================
Run 13: first routed layout and sign-off
===========================================

Run 13 was the first to route. Global routing ended without overflow once the
pins were kept off the M5 strap stretches on the north and south edges, the
branch-state memories were moved 0.48 um onto the M4 pitch, and a 3 um strip
along each memory's pin face was left without M4 reserve. Detailed routing
closed every violation in nine rounds. Extracted timing after the finish
stage gave +30.3 ps of setup slack at SS and +8.9 ps of hold at FF.

The whole sign-off then ran on the routed database and the merged GDS
(``runs/signoff/run13_signoff1.txt``). Its verdict lines were::

   FAIL  structure    4 of 6 items passed
   FAIL  crossings    3 of 5 items passed
   FAIL  electrical   12 of 13 items passed
   FAIL  slack        33 of 36 items passed
   FAIL  ir           0 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL emt_solver (not signed off): 23 passed;
         failed: structure, crossings, ir, slack, electrical, record

The failing items and what follows from each are listed below.

================  ==============================================  ==========================================
Item              Figure                                          Cause and fix
================  ==============================================  ==========================================
structure         48 constant outputs, 32 unread inputs           word fields that the formats fix at zero;
                                                                  listed under [[allow]] with that reason
crossings         91 crossings without an entry                   the register-port crossing was not yet
                                                                  listed; entries added from the drafts
electrical        122 ports meet logic without a buffer           the flow left out port buffers on purpose;
                                                                  buffers go on every switching port
slack, shift      hold -56.8 ps at SS, scan_en to two SE pins     the flow repairs hold in func mode only;
                                                                  the scan enable tree needs repair in shift
ir                VDD 3.64%, VSS 3.50% at ``u_bstate_mem1``       the grid is too thin at the west memories
                                                                  for the 2.5% limit
record            no ``runs/signoff.csv``                         recorded once the layout is final
================  ==============================================  ==========================================

Setup met in every mode and corner (+38.7 ps at SS), and DRC, LVS, routing,
equivalence, the gate-level runs, coverage and mutants all passed. The
project's own clock check on the same layout measured 351.8 ps of insertion
delay at SS against 350, with the latest pin at a node memory's clock.
