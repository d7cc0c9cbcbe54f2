.. ==================================================================
.. 013_repeatable_flow.rst : clean make signoff with the repeatable flow
.. ==================================================================

===========================================================================
Run 013: ``make signoff`` from a clean clone, repeatable global route
===========================================================================

Run 013 is a fresh clone of commit 595453e with an empty build folder.
``make signoff NUM_CORES=8`` ran as one command from 00:15 UTC on
2026-12-27, with no file of the clone changed and no stage run by hand.
It is the first run with the global route fix of doc/plan.rst section
8.4, M5 and M7 capacitance re-centred on run 012's medians, and the ECO
repairing hold under +5 ps and pin slew within 5% of its limit. Its
hand-off views are committed so that a second clean run of the release
commit (run 014) can show that the whole flow repeats.

Tools, all on one host: OpenROAD 26Q2 (``openroad.bin`` SHA-256
612d115f42d6b5f4...), Yosys 0.69+post (``yosys.bin`` a61234ebf5c6bdf2...),
signoff 1.6d (3550f1a4fd63dd53...), KLayout 0.30.8, on a 15-core AMD EPYC,
kernel 7.3.0, at 8 threads. Run 013's commit predates ``make
tool-versions``; the figures were read on the same host during the run.

.. image:: 013_routed.png
   :width: 60%

The picture is the routing view of the last ECO round's report
(``final_routing.webp.png``, scaled to half size).

1. Flow changes since run 012
=============================

============  ======================================================================
Commit        Change
============  ======================================================================
b320606       M5 and M7 capacitance x1.090 and x1.100 (0.2008 and 0.1944 fF/um),
              the signal wire weighted by run 012's routed length (0.02317
              kohm/um, 0.1762 fF/um); each ECO round also repairs hold under
              +5 ps at any corner and pin slew within 5% of its limit
595453e       the leaf and timing repairs inside global route's incremental route,
              and the ECO's repairs inside its own, run on one thread
============  ======================================================================

2. Stages
=========

Setup and hold are the flow's own figures in ps at the slow (SS) and
fast (FF) corners. The SHA-1 (first 20 hex digits) of each stage
database is given for comparison with run 014 (``make compare-runs``).

=============  =========  =========  ====================  ===============================================
Stage          Setup SS   Hold FF    Database SHA-1        Notes
=============  =========  =========  ====================  ===============================================
synthesis      \-         \-         c16c073f901240560c78  ``1_synth.odb``
floorplan      \-         \-         38ca4021361483d63fa5  ``2_4_floorplan_pdn.odb``
placement      +95.1      \-         f04415dd239489989136  ``3_5_place_dp.odb``; 29 cells resized (25
                                                           threshold swaps)
clock tree     +44.6      +1.3       f359a89e31d5e8154e39  ``4_1_cts.odb``; 1,565 hold buffers, none at an
                                                           SRAM input; registers spread over 104.1 ps at
                                                           SS (mean 502.2 ps); 284 clock pins over 45 ps
                                                           before the leaf repair, none after; SRAMs lead
                                                           their earliest feeders by 30.5 to 41.0 ps at FF
global route   +38.5      +3.7       442a7ac27f758e18d329  ``5_1_grt.odb``; overflow 0 in the router's
                                                           final table; leaf repair on 81 pins (worst
                                                           84.8 ps), 17 buffers moved and 21 added; 228
                                                           hold buffers
detailed       \-         \-         d63d3b6ee7192591b6a7  ``5_2_route.odb``; 2 h 20 min at 8 threads,
route                                                      peak 24.3 GB; 17,549, 2,607, 1,779, 73, 11,
                                                           10, 10 and 0 violations (eight iterations)
final          +14.8      -9.2       \-                    hold -12.7 ps at SS; IR 1.60% in the flow's
                                                           own analysis
=============  =========  =========  ====================  ===============================================

Every stage meets its figure in ``flow/stage_margins.tsv`` before any
ECO (+90, +35, +31 and +10 ps). Detailed route lost 23.7 ps of setup
against global route, more than the 21 ps that the table allows for and
against 1.5 ps gained in run 012 (section 8).

3. ECO
======

Each round read sign-off's own extraction of the block it repaired, at
8 threads. Figures are that session's in ps before its repair.

=======  =========  =========  ===============================================================
Round    Setup SS   Hold FF    Notes
=======  =========  =========  ===============================================================
1        +14.8      -5.6       hold -3.2 ps at SS; worst pin slew 291.7 ps (91.2% of its
                               limit, under the 95% that triggers a repair); five port
                               registers over 40 ps after the mean (worst +51.0 ps,
                               ``u_ingress.ready``), four leaf copies made; 11 threshold
                               swaps, 97 cells changed, 205 nets routed, three checks
                               (12, 1 and 0 markers)
2        +3.2       +0.1       hold +20.3 ps at SS; the leaf copies moved their registers'
                               clocks earlier and cost 11.6 ps of setup into them; the
                               repair to the 10 ps setup margin and the 5 ps hold margin
                               changed 48 cells and routed 98 nets, two checks
3        +14.9      +5.0       one cell changed, 2 nets routed
=======  =========  =========  ===============================================================

The rounds after the first repaired again because hold read under the
new trigger of +5 ps, which run 012's rounds had left at +2.2 ps.

4. Sign-off in ``make signoff``
===============================

``signoff run`` on the third round's database, inside ``make signoff``,
ran while the committed views were still run 012's. ``rebuilt`` failed on
them (1 of 10 items: the LEF equal, every Liberty view, both SDC files
and the scan chains different), as it must after a change to the layer
RC values. Every other check that had ended by 04:35 UTC passed: lock,
placement, size, structure, grid, design, bench, crossings, macros,
coverage, equiv, parasitics, electrical, corners, slack, gatesim, lvs,
power, exceptions, constrained, clocks, sdc, routing, mutants, ir, drc,
rtl and goals; frozen, antenna and levels had nothing to judge. The
views were then committed (b69cd72).
