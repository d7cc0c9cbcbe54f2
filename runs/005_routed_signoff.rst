.. ==================================================================
.. 005_routed_signoff.rst : first routed block and whole sign-off run
.. ==================================================================

==================================================
Run 005: first routed block and whole sign-off run
==================================================

Run 005 is run 004 carried on: the frozen RTL (65a84e5) with the flow of
commit 0841cf6, restarted by ``make signoff`` at 8 threads from the saved
global-route database of run 004, whose inputs had not changed. It reached
a routed, filled and extracted database and a GDS. The ECO stage was
stopped (section 3), so ``signoff run`` judged the database before the ECO
(``-D variant=base -D eco=base``), in both modes, with the project's own
checks beside it.

.. image:: 005_routed.png
   :width: 60%

The picture is the final report's routing view of this run
(``final_routing.webp.png``, scaled).

1. Detailed route
=================

Detailed routing took 10,172 s (2 h 50 min) at 8 threads, with a peak of
23.7 GB, and ended with no violation. The router's count after each
iteration:

=========  ==================  ============
Iteration  Kind                Violations
=========  ==================  ============
0          optimization        18,776
1          optimization        2,428
2          optimization        1,638
3          optimization        87
4          guides tiles        12
5          guides tiles        13
6          guides tiles        4
7          stubborn tiles      0
=========  ==================  ============

The tile iterations ran on about one core each (5 to 25 min). The
violations left after iteration 3 lay on ``scan_en``, a net of 10,472 pins
(``Recheck`` markers on M2 to M4 at x = 116 um), and on clock nets of the
row buffer beside bank 3's pin edge. The flow's antenna report after
routing (``check_antennas``, which the ORFS step always runs) then took
24 min on one core, most of it on ``scan_en``.

2. Final report
===============

The final report (OpenRCX parasitics, read for each corner) gave:

==========  ==========  ==========  ==========
Corner      Setup WNS   Setup TNS   Hold WNS
==========  ==========  ==========  ==========
SS (slow)   -1.0 ps     -1.0 ps     -8.5 ps
FF (fast)   +187.9 ps   0           -8.0 ps
==========  ==========  ==========  ==========

At global route the same block read +0.3 ps of setup and +4.7 ps of hold
on estimated parasitics. The register clock latency at SS fell from a mean
of 476 ps to 445 ps once extracted (spread 103 ps).

3. ECO stage, stopped
=====================

``flow/scripts/eco.tcl`` found one setup endpoint and 606 hold endpoints
under its margins (0 and 5 ps), resized one cell, added 64 hold buffers,
and then started a detailed route of the whole die: iteration 0 was at 40%
after 9 min with 591 violations and over 21 GB. With run 006's detailed
route (about 20 GB) beside it, the machine's 47 GB would not have held
both, so the stage was stopped at 13:58 and no ECO database exists for
this run.

The ECO was then run again with the threshold swap of commit 00ca8f1 and
``ECO_ROUTE=0`` (``make -f flow/back.mk do-flow-eco ECO_ROUTE=0``), which
stops before any repair that needs routing. It swapped 103 cells one
threshold slower (101 in its first round, 2 in its second) and took the
flow's hold at FF from -8.0 to -5.5 ps and setup at SS from -1.0 to
-0.7 ps; the final report and GDS of that database are in ``base_eco``,
the layout that ``signoff/agg.toml`` names by default.

4. Sign-off
===========

``signoff run signoff/agg.toml -D variant=base -D eco=base`` judged the
database before the ECO (report in ``build/signoff/agg-run005``), and
``signoff run signoff/agg.toml`` the one after the threshold swap (report
in ``build/signoff/agg-run005-eco``). Both gave **SIGNOFF FAIL**:

===========  ======  =====================================================
Database     Passed  Failed
===========  ======  =====================================================
before ECO   25      slack, clocks, electrical, record (no row yet)
after swap   26      slack, clocks, electrical
===========  ======  =====================================================

``runs/signoff.csv`` holds the figures of the first, written with
``--record``; the second run's figures lie within 2% of them. The failed
items:

==============  ===================================================  ============================================
Check           Item                                                 Figure (before ECO; after swap)
==============  ===================================================  ============================================
slack           setup, func, SS                                      -1.0 ps; -0.7 ps. One endpoint
                                                                     (``u_tracker.beat_data[176]`` to the row
                                                                     buffer's ``stage_word[93]``)
slack           hold, func and shift, SS / TT / FF                   -8.5 / -7.3 / -8.0 ps on 3 / 4 / 101 SI pins;
                                                                     -1.9 / -0.9 / -2.2 ps on one SI pin, fed
                                                                     straight from the port ``scan_in[14]``
clocks          clock slew, func and shift, TT                       84.9 ps against 60 ps on 60 of 10,418 clock
                                                                     pins, in the row buffer's word registers
electrical      slew, func and shift, SS / TT / FF                   10,472 SE pins over 0.32 ns, up to 447 ns:
                                                                     ``scan_en`` unbuffered
electrical      port_buffers                                         12 scan ports meet a flop with no buffer
                                                                     (``scan_in[14]``, ``scan_out[0]`` and more)
==============  ===================================================  ============================================

Among the checks that passed: DRC (no violation in the 74 windows of 368
that the deck ran on), LVS (metal and vias traced to the cells' pins;
ASAP7 has no LVS deck), static IR drop 2.498% against 2.5% (ideal supplies
at the M9 pins), routing, power 75.2 mW (55.4 mW of it the SRAMs' stated
power), gate-level simulation, equivalence (with ``scan_en`` = 0),
crossings, bench, coverage and mutants.

Figures: 62,728 placed cells (36,779 logic cells in the netlist), cell
area 8,299 um2, macros 12,299 um2, utilisation 62.0% of the core, wire
471 mm (M3 152 mm, M5 93 mm, M6 73 mm, M4 69 mm, M2 64 mm, M7 20 mm),
521,092 vias, clock latency 445 ps and skew 103 ps at SS.

5. Own checks
=============

``make own-checks`` on the database before the ECO (logs in
``build/checks/run005/final``):

===================  ======  ==================================================================
Check                Result  Figure
===================  ======  ==================================================================
scan_shift           pass    16 chains, 10,414 scan flops, pattern seen at every scan_out
reset_xsim           pass    no control output unknown after reset (Icarus, four-state)
rc_correlation       fail    OpenRCX against the flow's layer RC, median per layer: M2 R -23.3%,
                             M3 R -10.8%, M4 C -11.3%, M7 C +20.1%; M2 C -8.2%, M3 C +3.5%,
                             M4 R -8.3%, M5 R -1.7% C +7.4%, M6 R +0.3% C +4.4%, M7 R -0.1%
wns_correlation      fail    the script crashed on the per-item tables of the sign-off report
                             (fixed in 00ca8f1); run again on the same reports it gave +0.3 ps
                             at global route against -1.0 ps at sign-off, within 30 ps
stage_margins        fail    clock tree +3.2 ps (margin +30), detailed route -1.0 ps (+10);
                             placement +56.4 ps and global route +0.3 ps met
slvt_share           pass    4.4% of instances (at most 32%)
m7_reservation       pass    no M7 shape on a reserved track
floorplan            pass    utilisation, pin sides, macro orientation and regions
===================  ======  ==================================================================

6. Causes and fixes
===================

- ``scan_en`` unbuffered, and the slow router and antenna tails: the flow
  read the functional SDC after the tree with ``scan_en`` held at 0, so
  repair never saw its net. Run 006 takes the case analysis off and buffers
  it.
- Hold on SI pins: the chains were stitched by location before the tree;
  run 006 stitches them again along the clock tree.
- Hold and setup moved by 12 ps and 1 ps from global route to extraction:
  the flow's layer RC for M2 to M4 is still the kit's (``rc_correlation``
  in ``signoff/pending``).
- Clock slew: the leaves of the row buffer's gated branches drive up to
  about 30 registers over long wires. Not yet addressed.
- Port buffers: the scan stitch connects the scan ports straight to flops,
  which also leaves the last hold miss (``scan_in[14]``) out of the swap's
  reach, since a port has no threshold. Not yet addressed.
