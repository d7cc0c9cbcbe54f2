.. ==================================================================
.. 014_release_rebuild.rst : second clean make signoff of release 1.1
.. ==================================================================

===========================================================================
Run 014: second clean ``make signoff`` of commit 6177b1d (release 1.1)
===========================================================================

Run 014 is a fresh clone of commit 6177b1d with an empty build folder.
``make signoff NUM_CORES=8`` ran as one command from 05:42 to 10:43 UTC on
2026-12-27, with no file of the clone changed and no stage run by hand.
Commit 6177b1d differs from run 013's 595453e in documents, make files
and the grade's own files, and its stage inputs are the same: every
stage stamp of run 014 equals run 013's. Its committed views are run
013's (b69cd72). The run had to show that the flow repeats from detailed
placement to the views, so that ``rebuilt`` passes on a clean build.

Tools, from ``make tool-versions`` (``build/tool_versions.txt``), all on
one host at 8 threads:

=========  ==================================================================
Tool       Version and binary SHA-256 (first 16 hex digits)
=========  ==================================================================
OpenROAD   26Q2, ``openroad.bin`` 612d115f42d6b5f4
Yosys      0.69+post, ``yosys.bin`` a61234ebf5c6bdf2
signoff    1.6d, 3550f1a4fd63dd53
KLayout    0.30.8
host       AMD EPYC, 15 cores, kernel 7.3.0
=========  ==================================================================

These are the versions and binaries that run 013 recorded.

1. Stage databases
==================

``make compare-runs OTHER=`` run 013's build compared every stage
database and the layout, netlists, parasitics and views. The SHA-1
(first 20 hex digits) of each is given below.

===========================  ====================  ====================  =========
File                         Run 013               Run 014               Verdict
===========================  ====================  ====================  =========
base/1_synth.odb             c16c073f901240560c78  c16c073f901240560c78  equal
base/2_4_floorplan_pdn.odb   38ca4021361483d63fa5  38ca4021361483d63fa5  equal
base/3_5_place_dp.odb        f04415dd239489989136  f04415dd239489989136  equal
base/4_1_cts.odb             f359a89e31d5e8154e39  f359a89e31d5e8154e39  equal
base/5_1_grt.odb             442a7ac27f758e18d329  a06a32e4a6d1612e45bd  different
base/5_2_route.odb           d63d3b6ee7192591b6a7  26744e81bf961b3530d8  different
base/6_1_fill.odb            1f36f3a7fb1f78d5a279  8b4c0c1dcbe3a467625c  different
base_eco1/6_1_fill.odb       65f377c31664fb40c428  65f377c31664fb40c428  equal
base_eco2/6_1_fill.odb       b78384f071b9a402e9fe  b78384f071b9a402e9fe  equal
base_eco/6_final.odb         779b84ffd8b90c9a230e  779b84ffd8b90c9a230e  equal
base/6_final.def             3fa6dcd1f86dd1227953  3fa6dcd1f86dd1227953  equal
base/6_final.gds (content)   878d23b95ea15e9d02ae  878d23b95ea15e9d02ae  equal
base_eco/6_final.def         ed641fdbe64590e2ce47  ed641fdbe64590e2ce47  equal
base_eco/6_final.v           61e5528b8c314f7560c0  61e5528b8c314f7560c0  equal
base_eco/6_final.gds         005e1318dfdea6430b5c  005e1318dfdea6430b5c  equal
(content)
base_eco/6_final.spef        1ab48ded7e0da2d0c4c1  1ab48ded7e0da2d0c4c1  equal
(content)
===========================  ====================  ====================  =========

The remaining databases of the comparison (floorplan, global and resized
placement), the pre-ECO netlist and SPEF, and all ten committed text
views and the GDS, netlists and SPEF of the hand-off folder are equal as
well: 10 of 13 databases and 21 of 21 content files. GDS and SPEF are
compared without the dates they carry, so their plain checksums
(``handoff/MANIFEST.sha256``) differ from run 013's.

The three databases that differ hold the same design. Their DEF and
netlists are equal, and the stage logs are equal apart from run times
and memory: the global route report gives +38.5 ps at SS and +3.7 ps of
hold at FF, and detailed route went from 17,549 to 0 violations in the
same eight iterations, line for line. The 946 bytes of the global route
database that differ are unused pin access patterns, whose order the
router's incremental pin access does not keep. Eight scratch runs of that
stage from run 013's tree database showed a live difference as well, one
register's access point, that no setting made repeat (doc/plan.rst
section 8.4). The ECO's route clears the patterns, and from its first
round on the databases are equal.

2. Run time
===========

==================  ===========  ====================================
Stage               Run 014      Notes
==================  ===========  ====================================
synthesis to tree   28 min
global route        10 min 45 s  run 013: 9 min 16 s
detailed route      2 h 42 min   peak 24.3 GB; run 013: 2 h 20 min
final report        5 min
ECO, three rounds   54 min
views, sign-off,    41 min
own checks
whole run           5 h 01 min      run 013: 4 h 29 min
==================  ===========  ====================================

The slower detailed route came from two grade builds and two scratch
global routes at 4 threads that ran beside it (load average 10 to 16 on
15 cores).

3. Sign-off
===========

``make signoff`` ran ``signoff run signoff/agg.toml`` on the third ECO
round's database and gave **SIGNOFF PASS** with 31 checks passed, frozen,
antenna and levels not applicable. ``rebuilt`` passed 10 of 10 items
against the views committed from run 013, and ``record`` passed 21 of 21
against ``runs/signoff.csv``: of the 104 figures in ``report.json`` only
the RTL simulation's run time differs from run 013's. The project's own
checks then passed 8 of 8 (scan shift on 16 chains and 10,414 scan flops,
the 4-state reset, RC correlation, WNS correlation, stage margins, SLVT
share 4.8%, the M7 reservation, the floorplan), and the hand-off check
passed, with every Liberty arc within 0.45 ps of the block. ``make
signoff`` exited 0.

============  ==========================================================================
Check         Result
============  ==========================================================================
slack         setup +14.9 ps at SS (``u_multicast.u_replicator.issue_entry[1]`` to
              ``u_multicast.u_egress.select_data[28]``), hold +5.0 ps at FF
clocks        clock slew 47.7 ps at TT; port skew 41.9 ps at SS
electrical    worst pin slew 291.7 ps at SS against 320 ps
ir            1.219% on VDD and 1.182% on VSS
power         73.80 mW on the workload at SS
routing, drc  no violation; DRC on 74 of 368 windows
============  ==========================================================================

The own checks of ``make signoff`` at 6177b1d predate the cone count of
hold buffers at an SRAM input. ``make hold-buffers`` at fd10f4c on run
014's final database gave 1,976 hold buffers (1,954 functional, 22
shift), none at an SRAM input, within the budget of 3,500.

``signoff run signoff/agg.toml -D variant=base -D eco=base_eco --release
--out build/signoff/agg-release`` on the same database, 10:40 to 10:54
UTC, gave **SIGNOFF PASS** as well, 31 checks under the release bars. No
``--record`` was run, since no figure moved.

4. Not run or left open
=======================

- The global route, detailed route and fill databases are not equal in
  their bytes (section 1). The signed-off database and every view are.
- A rebuild that makes the other access point choice (three of eight scratch
  runs at 4 threads) has not been carried to sign-off, so how far its
  block would differ is not measured.
