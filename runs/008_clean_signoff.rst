.. ==================================================================
.. 008_clean_signoff.rst : make signoff from a clean checkout
.. ==================================================================

==============================================================
Run 008: one ``make signoff`` from a clean checkout, to GDS
==============================================================

Run 008 is one ``make signoff`` at 8 threads in a fresh clone of commit
c898d51 with an empty build folder, started at 17:17 and left to run
without any other command in that clone. It rebuilt the block from the
frozen RTL (65a84e5) through synthesis, placement, clock tree, global and
detailed route, final report, ECO and GDS, and then ran ``signoff run
signoff/agg.toml`` in both modes and the project's own checks.

.. image:: 008_routed.png
   :width: 60%

The picture is the routing view of the ECO database's final report
(``final_routing.webp.png`` in ``reports/asap7/agg/base_eco``, scaled).

1. Flow changes since run 007
=============================

============  ======================================================================
Commit        Change
============  ======================================================================
8f86e8d       Every make goal builds the run-time platform first and then reads the
              stage inputs. A first attempt at this run, from commit 1f2effb, ran
              synthesis and placement on the installed kit (``make signoff`` did not
              depend on the platform) and stopped at the clock tree; it was
              discarded. Setup repair after the tree aims at +20 ps.
04c48a4       ``flow/scripts/clock_leaf_repair.tcl`` after the tree: leaf buffers to
              the median of their registers, a buffer beside pins still over 45 ps
              at the slow corner
c898d51       The ECO's detailed route runs again after DRT-1231, with the wires of
              the named pins' cells removed (at most three attempts); the ECO
              repairs to +3 ps
============  ======================================================================

2. Stages
=========

Setup and hold are the flow's own figures at the slow (SS) and fast (FF)
corners, in ps: placement with ideal clocks, the tree and global route on
estimated parasitics, the final report on OpenRCX parasitics read for
each corner.

=============  =========  =========  ==========================================================
Stage          Setup SS   Hold FF    Notes
=============  =========  =========  ==========================================================
placement      +66.1      \-         ideal clocks
clock tree     +23.4      +3.0       2,623 hold buffers (4 at SRAM inputs), 11 other repair
                                     cells, 30 scan port buffers; clock leaves: 269 register
                                     clock pins over 45 ps at SS (worst 98.0 ps) before, 35
                                     leaf buffers moved and 19 added, none over after;
                                     register clock spread 129.1 ps at SS, 78.0 ps at FF
global route   +20.4      +5.0       router overflow 0; 66 hold buffers and 43 other buffers
detailed       \-         \-         1 h 46 min, peak 23.4 GB; violations 18,108, 2,461, 1,895,
route                                70, 6, 4, 4, 0 over eight iterations; antenna check 0
final          -0.5       -4.9       62,884 cells, 8,113 um2 of cells (60.8% of the core with
                                     the macros), wire 508 mm, 507,331 vias; register clock
                                     spread 126.8 ps at SS
=============  =========  =========  ==========================================================

Hold repair at FF, in the flow's SDC (``scan_en`` free, so shift paths
are repaired with the functional ones): 2,623 buffers after the tree and
66 at global route, 2,689 in all against the 3,500 budgeted (review
finding R4), 4 of them at SRAM inputs.

3. ECO
======

``flow/scripts/eco.tcl`` on the routed block, with OpenRCX parasitics
read for each corner:

===============  =========  =========  ==================================================
Step             Setup SS   Hold FF    Notes
===============  =========  =========  ==================================================
routed           -0.5       -4.9       1 setup endpoint, 20 hold endpoints
threshold swap   -0.5       -0.1       3 cells one threshold slower, no wire changed
repair and       +7.7       +0.8       repair to +3 ps: 1 cell to a faster threshold,
route                                  4 hold buffers; 40 cells changed, 85 nets routed
                                       again
===============  =========  =========  ==================================================

The first detailed route stopped with DRT-1231 (no access point on
``u_multicast.u_row_buffer.g_entry[0].g_word[1].word_data[99]``'s D pin, a
cell the repair had not touched) about four minutes in. The wires of that
cell's five nets were removed and the second attempt routed in 59 min,
peak 25.0 GB, with 825, 709, 710, 4, 2, 2 and 0 violations over seven
iterations. The figures in the last row are the final report's on the ECO
database (``base_eco``), which the GDS and sign-off read.

4. Sign-off
===========

``make signoff`` ran ``signoff run signoff/agg.toml`` on the ECO database
in both modes (report in ``build/signoff/agg``): **SIGNOFF FAIL**, 19
checks passed. While the ECO ran, the database before it was judged by
hand in the same clone (``-D eco=base``, report in
``build/signoff/agg-preeco``), with the same failures, and with ``slack``
failing too: setup -0.5 ps at SS on one endpoint and hold -4.9 ps at FF
on three SI pins.

==========  ==========================================================================
Check       Result on the ECO database
==========  ==========================================================================
equiv       fail: ``u_tracker.u_operand_select.operand[127]``'s next state differs
            from the synthesised netlist
rtl         fail: ``operand[127]`` and ``u_ingress.ready`` differ from the RTL; two
            registers of the final netlist (``_64334_``, ``_64335_``) have no partner
structure   fail: ``scan_out[0]`` has drivers that can fight
gatesim     fail: 12 of 24 runs, each with wrong 16-bit values in egress beats
power, ir   error: the workload test fails on the final netlist, so no activity
slack       pass on every mode and corner; the pending row is to be removed
clocks      open: port skew 58.4 ps at SS against 50 ps on 2 of 309 port registers
            (``u_tracker.a2_addend[89]`` at 529 ps, mean 471 ps); clock slew 57.5 ps
            at TT, within 60 ps
electrical  open: 6 pins over 320 ps at SS, up to 329.3 ps
            (``word_data[107]``'s SI pin of row buffer entry 0, word 1)
record      fail: power not measured; cell area 7,893.9 um2 and wire 508 mm against
            run 005's recorded 8,299.5 um2 and 471 mm
==========  ==========================================================================

The cause of the first five: the restitch moved the ``scan_out[0]`` port
away from a net whose port buffer also fed the tracker's operand
multiplexer (through a slew buffer to ``OA222`` ``_64094_``). In the
database the connections are right, but the net kept the port's name, and
in the written Verilog a net called ``scan_out[0]`` and the port bit are
one name, so every reader of the netlist joins the tracker's input to the
new end of chain 0. The tracker's operand bit 127 then takes the chain's
last flop (``copy_subscriber[3]``) in place of bank 2's read data. It was
already present in the clock-tree database (found by comparing the
fan-in of ``operand[127]`` in the netlists written at placement, clock
tree and global route) and is fixed in commit b27e135 (section 6).
On the clock-tree database of the fixed flow (variant n10, section 6)
``structure``, ``equiv``, ``rtl`` and ``gatesim`` all pass, ``rtl`` pairing
every register, so the unpaired ``u_ingress.ready``, ``_64334_`` and
``_64335_`` came from the same fault. No routed layout with the fix has
been judged yet.

Passing: DRC (no violation in the 74 windows of 368 that the deck ran
on), LVS, routing, slack, bench, coverage (100% lines, 99.0% branches),
mutants (93.3%, 95.0% in control), crossings, macros, grid, parasitics,
corners, sdc, constrained, exceptions, goals.

Figures: 55,260 placed cells (before fill), cell area 7,893.9 um2, macros
12,299.2 um2, utilisation 60.8% of the core, wire 508 mm (M3 164 mm, M5
101 mm, M6 80 mm, M4 73 mm, M2 64 mm, M7 26 mm), 507,584 vias; setup
+9.2 ps at SS, hold +1.1 ps at FF, +11.3 ps at TT and +17.6 ps at SS in
both modes; clock latency 471 ps and skew 127 ps at SS.

5. Own checks
=============

``make own-checks`` on the ECO database (logs in
``build/checks/base/final``):

===================  ======  ==================================================================
Check                Result  Figure
===================  ======  ==================================================================
scan_shift           fail    chain 5: the last flop's QN net also leads, through the old port
                             buffer, to the net called ``scan_out[0]`` (the fault of section 4)
reset_xsim           pass    no control output unknown after reset
rc_correlation       pass    R and C within 10% (median) of OpenRCX on M2 to M7, with the layer
                             RC calibrated on run 005
wns_correlation      pass    global-route setup slack within 30 ps of sign-off's
stage_margins        fail    clock tree +23.4 ps against +30 ps, detailed route -0.5 ps against
                             +10 ps (before the ECO)
slvt_share           pass    4.7% of instances, limit 32%
m7_reservation       pass    no block shape on a reserved M7 track
floorplan            fail    its scan trace did not pass through the HB delay cell that hold
                             repair put after ``scan_in[9]`` (HB4xp67, which its buffer
                             pattern missed), so chain 9 read empty and 694 flops on no
                             chain; with the pattern fixed (commit b27e135) it passes on
                             this database
===================  ======  ==================================================================

6. Experiments on this placement
================================

Three variants took run 008's placement (its stamps and results copied) to
global route or the clock tree, to judge settings for the next run; none was
routed further (m30 and n9 at 4 threads, n10 at 6).

=========  =================================================  =========  =========  ===============
Variant    Settings                                           Tree       Global rt  Hold buffers
=========  =================================================  =========  =========  ===============
m30        setup repair margin 30 ps                          +30.7 ps   +29.7 ps   2,625 + 361
n9         commit 7ed3feb: margin 30, clock gates' CLK pins   +31.5 ps   +30.3 ps   2,828 + 153
           in the leaf repair, slew repaired 20% inside the
           Liberty limit
n10        commit b27e135 (n9 and the rename)                 +31.5 ps   \-         2,828
=========  =================================================  =========  =========  ===============

n10 is n9 with the rename of commit b27e135, taken to the clock tree only
(6 threads): the same slack and hold buffers, one net renamed
(``scan_renamed_port_nets``). That database, copied as a final database
for the purpose, passed ``signoff run --only structure,equiv,rtl,gatesim``
(4 passed, report in ``build/signoff/n10cts``), and the scan shift check
(``scripts/scan_shift_sim.py``) passed on it: 16 chains, 10,414 scan flops,
the pattern seen at every ``scan_out``.

Hold at FF was +4.4 ps (m30) and +5.0 ps (n9) at global route, router
overflow 0 in both. In run 008 one clock gate's CLK pin (the bitmap gate
of row buffer entry 0) read 63.7 ps at the typical corner after global
route on placement parasitics; with clock gates in the leaf repair, no
clock pin of that database exceeds 60 ps.
