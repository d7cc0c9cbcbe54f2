.. ==================================================================
.. g106_release_rebuild.rst : clean rebuild of the grade for release 1.2
.. ==================================================================

======================================================================
Run g106: clean rebuild of the 1.1 GHz grade for release 1.2
======================================================================

Run g106 is a fresh clone of commit 390f800 with an empty build folder,
built by ``make signoff FLOW_VARIANT=g1100 NUM_CORES=8``. It had to show
that the grade's flow repeats from synthesis to the views, so that
``rebuilt`` passes on a clean build against the views committed from run
g105 (runs/g105_routed.rst), whose stage inputs are the same.

Tools, from ``make tool-versions`` (``build/tool_versions.txt``), all on
one host at 8 threads, equal to run g105's:

=========  ==================================================================
Tool       Version and binary SHA-256 (first 16 hex digits)
=========  ==================================================================
OpenROAD   26Q2, ``openroad.bin`` 612d115f42d6b5f4
Yosys      0.69+post, ``yosys.bin`` a61234ebf5c6bdf2
signoff    1.6d, 3550f1a4fd63dd53
KLayout    0.30.8
host       AMD EPYC, 15 cores, kernel 7.3.0
=========  ==================================================================

1. How the run went
===================

=============================  ==========================================================
Time (UTC)                     Step
=============================  ==========================================================
2026-12-27 20:36 to 21:20      synthesis to global route, from the empty build folder
21:20 to 21:38                 detailed route, stopped in its first iteration to free
                               memory for another sign-off run
22:21 to 2026-12-28 00:12      the same command again in the same clone: every stage
                               through global route kept by its stamp, detailed route
                               1 h 51 min (peak 23.7 GB)
00:12 to 00:45                 fill, final report, three ECO rounds
00:45 to 01:08                 views, sign-off, own checks, hand-off check:
                               **SIGNOFF FAIL**, ``rebuilt`` 8 of 10
=============================  ==========================================================

No file of the clone was changed and no stage was run by hand.

``rebuilt`` failed on ``agg_func.sdc`` and ``agg_shift.sdc`` alone. Each
held the same 979 lines as run g105's file, but ``write_sdc`` gave the 18
derate lines of the SRAM library cells (one for each corner's copy of a
cell) in another order. Every other figure of the run equalled run
g105's: of the 104 figures in ``report.json`` only the RTL simulation's
run time differs. Commit d975fb6 makes ``flow/scripts/handoff_sdc.tcl``
sort each run of such lines, which sets the same derates. Commit a50f316
holds both mode SDC files of the grade (from run g105's database) and of
the block (from run 014's) written again by that script, with the same
lines as before; every Liberty model and the scan chains rebuilt byte for
byte from both databases.

Commit a50f316 differs from 390f800 in the hand-off SDC script, the
views, documents and ``scripts/compare_runs.py``, none of which a flow
stage reads. The clone was moved to a50f316, where ``make -n`` read every
stage from synthesis to the last ECO round as kept, and ``make signoff
FLOW_VARIANT=g1100 NUM_CORES=8`` then built the views and ran sign-off,
the own checks and the hand-off check, from 01:20 to 01:43 UTC on
2026-12-28 (section 3).

2. Stage databases
==================

``make compare-runs FLOW_VARIANT=g1100 OTHER=`` run g105's build compared
every stage database and the layout, netlists, parasitics and views. The
SHA-1 (first 20 hex digits) of each is given below. Run g105's views
are those that ``make handoff-views FLOW_VARIANT=g1100 HANDOFF_AFTER=``
wrote from its database with the sorting script (d975fb6); GDS and SPEF
are compared without the dates they carry.

=========================================  ====================  ====================  =========
File                                       Run g105              Run g106              Verdict
=========================================  ====================  ====================  =========
``g1100/1_synth.odb``                      c16c073f901240560c78  c16c073f901240560c78  equal
``g1100/2_1_floorplan.odb``                9db7ac3e09ace87a3742  9db7ac3e09ace87a3742  equal
``g1100/2_4_floorplan_pdn.odb``            38ca4021361483d63fa5  38ca4021361483d63fa5  equal
``g1100/3_3_place_gp.odb``                 8a1da3c414fe3e86e210  8a1da3c414fe3e86e210  equal
``g1100/3_4_place_resized.odb``            ddbb9698fa6264559761  ddbb9698fa6264559761  equal
``g1100/3_5_place_dp.odb``                 9434efa6e08d7665db20  9434efa6e08d7665db20  equal
``g1100/4_1_cts.odb``                      ea23fc88c5c0a4b89178  ea23fc88c5c0a4b89178  equal
``g1100/5_1_grt.odb``                      0827bfafaa5bc813b11f  0c7aac487cc9d2776d00  different
``g1100/5_2_route.odb``                    b2550f7e3923de263615  0b3f3f70db4915d2c1da  different
``g1100/6_1_fill.odb``                     2c178d1cabf9aa577a09  e217c28b07ecf1bd4707  different
``g1100_eco1/6_1_fill.odb``                27dfc18ccc6aa396a0cd  badf55b3b14ac1306aff  different
``g1100_eco2/6_1_fill.odb``                27dfc18ccc6aa396a0cd  badf55b3b14ac1306aff  different
``g1100_eco/6_1_fill.odb``                 27dfc18ccc6aa396a0cd  badf55b3b14ac1306aff  different
``g1100/6_final.def``                      fbfeb1b27154516e3991  fbfeb1b27154516e3991  equal
``g1100/6_final.v``                        199015a0b283add0a035  199015a0b283add0a035  equal
``g1100/6_final.gds``                      08e883c7375d5ed35314  08e883c7375d5ed35314  equal
``g1100/6_final.spef``                     9edb726a67f0ee736853  9edb726a67f0ee736853  equal
``g1100_eco/6_final.def``                  3f0312e185f1bb990eb6  3f0312e185f1bb990eb6  equal
``g1100_eco/6_final.v``                    fb014dc1533507cc11b9  fb014dc1533507cc11b9  equal
``g1100_eco/6_final.gds``                  ae1f05db5889c5942af2  ae1f05db5889c5942af2  equal
``g1100_eco/6_final.spef``                 814cee3f96e87d45d932  814cee3f96e87d45d932  equal
``handoff_g1100/agg_top.gds``              ae1f05db5889c5942af2  ae1f05db5889c5942af2  equal
``handoff_g1100/agg_top.v``                fb014dc1533507cc11b9  fb014dc1533507cc11b9  equal
``handoff_g1100/agg_top_physical.v``       fc7216068ae14a48243d  fc7216068ae14a48243d  equal
``handoff_g1100/agg_top_slow.spef``        814cee3f96e87d45d932  814cee3f96e87d45d932  equal
``handoff_g1100/agg_func.sdc``             c75616b6408d01fa71f0  c75616b6408d01fa71f0  equal
``handoff_g1100/agg_shift.sdc``            398560e11805a090face  398560e11805a090face  equal
``handoff_g1100/agg_top_scan_chains.txt``  9173face4fa549e7c5c8  9173face4fa549e7c5c8  equal
``handoff_g1100/agg_top_ss.lib``           973d02d5939181a843ab  973d02d5939181a843ab  equal
``handoff_g1100/agg_top_tt.lib``           76a4fad802f5878c0c88  76a4fad802f5878c0c88  equal
``handoff_g1100/agg_top_ff.lib``           d6302c1d1c2f28c8b138  d6302c1d1c2f28c8b138  equal
``handoff_g1100/agg_top_ss_early.lib``     9eb17460b437982b29d6  9eb17460b437982b29d6  equal
``handoff_g1100/agg_top_tt_early.lib``     d4433f24de6480c5a627  d4433f24de6480c5a627  equal
``handoff_g1100/agg_top_ff_early.lib``     ea5b857a761f0b71e5e9  ea5b857a761f0b71e5e9  equal
=========================================  ====================  ====================  =========

The databases from global route on differ in their bytes and hold the
same design. ``scripts/compare_odb.py`` read them table by table: the
global route and detailed route databases differ only in 80 pin access
points (of 17,373 and 17,952; the same table that runs 013 and 014
differed in, doc/plan.rst section 8.4), with instances, terminals, nets,
guides and wires equal; the signed-off database (``g1100_eco/6_1_fill.odb``) has
every table that the reader exposes equal, so its difference lies in
fields that the database API does not show, such as an access point's
list of terminals. Detailed route went from 17,633 to 0 violations in
the same eight iterations as run g105; its log equals run g105's line
for line but for run times, memory and the database checksum, and the final
DEF, netlists, GDS and SPEF before and after the ECO are equal.

Every stage stamp from floorplan on differs from run g105's, although
the databases through the tree are equal: ``1_synth.sdc``, an input of the floorplan
stage, holds the same SRAM derate lines in another order, as the
hand-off SDC did. That file is written by the flow's synthesis step, so
a fix would change a stage that releases 1.1 and 1.2 read; it is left
as it is, and a build can therefore rerun stages that another build
would keep.

3. Sign-off
===========

``make signoff FLOW_VARIANT=g1100 NUM_CORES=8`` at a50f316 ran
``signoff run signoff/agg_1g1.toml`` on the third ECO round's database and
gave **SIGNOFF PASS** with 31 checks passed, ``frozen``, ``antenna`` and
``levels`` not applicable. ``rebuilt`` passed 10 of 10 items against the
views committed from run g105, and ``record`` 21 of 21 against
``runs/signoff.csv``: of the 104 figures in ``report.json`` only the RTL
simulation's run time differs from run g105's. The own checks passed 9
of 9 (scan shift on 16 chains and 10,414 scan flops, the 4-state reset,
RC correlation, WNS correlation, the grade's stage margins, SLVT share
6.3%, the M7 reservation, the floorplan, no hold buffer at an SRAM
input), and the hand-off check passed with every Liberty arc within
0.40 ps of the block. ``make signoff`` exited 0.

============  ==========================================================================
Check         Result
============  ==========================================================================
slack         setup +34.5 ps at SS (the egress ``select_last`` register), hold +5.0 ps
              at FF
clocks        register clock slew 44.1 ps at TT; port skew 22.1 / 19.4 / 17.9 ps at
              SS / TT / FF against 45.45 ps
electrical    worst pin slew 276.6 ps at SS against 320 ps
ir            1.385% on VDD and 1.295% on VSS
power         81.44 mW on the workload at SS
routing, drc  no violation
============  ==========================================================================

The ECO rounds repeated run g105's: the first inserted 188 hold buffers
(1,409 in all, none at an SRAM input), and the second and third changed
nothing. The layout equals run g105's (section 2), whose picture is
``runs/g105_routed.png``.

``signoff run signoff/agg_1g1.toml -D variant=g1100 -D eco=g1100_eco
--release --out build/signoff/agg_1g1-release`` on the same database at
a50f316, 01:43 to 01:54 UTC, gave **SIGNOFF PASS** as well, 31 checks
under the release bars. No ``--record`` was run, since no figure moved.

Before the move to a50f316, ``make signoff`` at 390f800 had given
**SIGNOFF FAIL** with 30 checks passed and ``rebuilt`` failed (section
1); its own checks passed 9 of 9 and the hand-off check passed with the
same figures.

4. Not run or left open
=======================

- The clone was built at 390f800 and signed off at a50f316. A clean clone
  of a50f316 itself, built from empty, has not been run; its stage
  inputs are those of 390f800, and every stamp of run g106 holds there.
- The global route, detailed route and ECO databases are not equal in
  their bytes (section 2). The signed-off layout, netlist, parasitics
  and every view are.
