.. ==================================================================
.. 009_routed_rename.rst : routed block with the port-name fix
.. ==================================================================

=======================================================================
Run 009: the flow of commit 1f95078 from a clean checkout, and its ECO
=======================================================================

Run 009 is one ``make signoff`` at 8 threads in a fresh clone of commit
1f95078 with an empty build folder. It carries the three flow changes
that run 008 had only taken to global route: the port-name rename of the
restitch (b27e135), setup repair to +30 ps after the tree (27d6463), and
slew repaired 20% inside the Liberty limit with the clock gates' clock
pins in the leaf repair (7ed3feb). It ran beside run 010, so its detailed
route took longer than run 008's.

1. Stages
=========

Setup and hold are the flow's own figures in ps, at the slow (SS) and
fast (FF) corners.

=============  =========  =========  =========================================================
Stage          Setup SS   Hold FF    Notes
=============  =========  =========  =========================================================
placement      +66.1      \-         ideal clocks; the same placement as run 008
clock tree     +31.5      +3.1       2,828 hold buffers (4 at SRAM inputs); 276 register clock
                                     pins over 45 ps before the leaf repair, none after; one
                                     net renamed after the port it no longer reached
global route   +30.3      +5.0       153 hold buffers (2,981 in all against 3,500)
detailed       \-         \-         2 h 09 min beside run 010, peak 23.7 GB; 18,268, 2,566,
route                                2,013, 92, 5, 5, 0 violations
final          +13.0      -2.8       register clock spread 119.9 ps at SS, 76.7 ps at FF
=============  =========  =========  =========================================================

The make was stopped when the ECO stage started (00:26), because its
detailed route of the whole die (25 GB in run 008) would have met run
010's detailed route (20 GB) in the machine's 47 GB.

2. Sign-off before the ECO
==========================

``signoff run`` on the final database before any ECO (``-D eco=base``,
report ``build/signoff/agg-preeco`` of this clone) gave SIGNOFF FAIL.

==========  ==========================================================================
Check       Result
==========  ==========================================================================
equiv,      pass on every register and run (each reported as a failure only because
rtl,        its pending row from run 008 was still listed, which sign-off asks to
structure,  remove)
gatesim
power       73.9 mW on the workload
ir          2.5038% on VDD against 2.5%, at ``u_ingress.queue_data[1][54]`` (7.4,
            111.5 um), next to the directory SRAM
slack       hold -2.8 ps at FF on 25 endpoints, the worst at an SRAM write-data pin
            (``g_bank[1]``'s ``wd_in[120]``); setup +13.0 ps at SS
clocks      port skew 52.8 ps against 50 ps: ``u_tracker.beat_data[17]``, the last flop
            of a chain, 53 ps after the port registers' mean at SS
electrical  12 pins over 320 ps at SS, up to 336 ps, 28 at FF
==========  ==========================================================================

The function of the layout now holds: the rename of b27e135 removed run
008's fault. IR drop, port skew and pin slew are the misses; their causes
and fixes are in run 010's record.

3. ECO with the flow at HEAD
============================

The ECO was then run on this final database with the ECO scripts of
the later commits (``make -f flow/back.mk do-flow-eco`` in a clone at
that commit, the final database copied in as variant ``r9``, 8 threads).
It ran three times as the ECO changed:

=========  ==================================================  =========  =========  ==========
Commit     ECO                                                 Setup SS   Hold FF    Sign-off
=========  ==================================================  =========  =========  ==========
c35c21e    27 threshold swaps; slew repair (3 buffers) and     +3.0       +3.0       routing:
           hold repair to +3 ps (70 buffers); 146 nets routed                        2 corner
           with every other wire held, 118 to 0 violations                           spacing
49d5817    the same, with the route session checking its own   \-         \-         \-
           nets: it found none of the two
8918868    check in a session of its own; setup repair to      see below  see below  see below
           +10 ps (c71d049)
=========  ==================================================  =========  =========  ==========

On the first ECO database, sign-off passed ``slack`` (setup +3.0 ps at SS,
hold +3.0 ps at FF), ``electrical`` (no pin over its limit after the three
slew buffers) and the function checks, and failed ``routing`` on two
corner spacing errors between a rerouted net (``net22077``) and two held
nets, on M2 and M4 at (105.4, 91.6 um). The router's own count was zero:
the route session holds every other wire as a fixed special shape, and
its check, in the same session, missed the errors that a fresh session's
``drt::check_drc`` reports. The worst setup path after it was the
replicator's select fan-out into ``select_data[94]`` (depth 10, 16% wire),
which the slew buffers had taken from +13 to under +3 ps, and which the
repair restored only to its 3 ps target.
