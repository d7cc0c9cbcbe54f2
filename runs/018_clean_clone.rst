.. ==================================================================
.. 018_clean_clone.rst : clean make signoff of the landed flow
.. ==================================================================

===========================================================================
Run 018: clean ``make signoff`` of commit 2098b89
===========================================================================

Run 018 is a fresh clone of commit 2098b89 with an empty build folder.
``make signoff NUM_CORES=8`` was started in it as one command at 09:16
UTC on 2026-12-29, with no file of the clone changed and no stage run by
hand. The stage inputs of the 1.0 GHz block at 2098b89 are e74cbe0's,
which are release 1.2's and release 1.1's (``git diff --stat a50f316
2098b89`` lists ``.ci/run`` and the disk check that only it calls,
documents, tests, run records, ``handoff/g1100`` and ``flow/block``,
which no make target reads). The machine that held run
017's build had been replaced, so run 018 starts from empty, and it is
compared with the SHA-1 figures of run 014's record
(``runs/014_release_rebuild.rst``, section 1).

Every run on the host was stopped at about 16:05 UTC, during the first
ECO round, and the clone was lost; its build folder, kept outside the
clone, was not. A new clone of 2098b89 at the same path was linked to
that build folder, with the same tools and binaries,
and ``make -n signoff NUM_CORES=8`` in it read every stage from
synthesis to the final report as kept (the stamps hash the inputs'
content, not their dates). The same command, ``make signoff
NUM_CORES=8``, was then run in it from 16:42 to 19:28 UTC, and it ran the
three ECO rounds, the views, sign-off and the project's own checks.

Tools, from ``make tool-versions`` (``build/tool_versions.txt``), all on
one host at 8 threads:

=========  ==================================================================
Tool       Version and binary SHA-256 (first 16 hex digits)
=========  ==================================================================
OpenROAD   26Q2, ``openroad.bin`` 612d115f42d6b5f4
Yosys      0.69+post, ``yosys.bin`` a61234ebf5c6bdf2
signoff    1.6d, 3550f1a4fd63dd53
KLayout    0.30.8
host       Intel Xeon at 2.00 GHz, 15 cores, kernel 7.3.0
=========  ==================================================================

The tools and binaries are run 014's; the host is of run 017's kind.

1. Stage databases
==================

SHA-1 (first 20 hex digits) of each database, against run 014's record.

===========================  ====================  ====================  =========
File                         Run 014               Run 018               Verdict
===========================  ====================  ====================  =========
base/1_synth.odb             c16c073f901240560c78  c16c073f901240560c78  equal
base/2_4_floorplan_pdn.odb   38ca4021361483d63fa5  38ca4021361483d63fa5  equal
base/3_5_place_dp.odb        f04415dd239489989136  f04415dd239489989136  equal
base/4_1_cts.odb             f359a89e31d5e8154e39  f359a89e31d5e8154e39  equal
base/5_1_grt.odb             a06a32e4a6d1612e45bd  878d7522cef4c92d29c9  different
===========================  ====================  ====================  =========

The global route database differs in its bytes, as run 014's differed
from run 013's and run 017's from run 014's (unused pin access
patterns). Its report (``5_1_grt_agg.rpt``) gives run 014's figures:
+38.5 ps of setup at SS, +5.4 ps of hold at SS and +3.7 ps at FF, SLVT
4.8%, and the leaf repair on 81 pins (worst 84.8 ps) moved 17 buffers
and inserted 21. The router's final table has no overflow. The stage
held 1,835 hold buffers (1,813 functional, 22 shift), none at an SRAM
input.

2. Run time
===========

==================  ===========  ====================================
Stage               Run 018      Notes
==================  ===========  ====================================
synthesis to tree   41 min       run 014: 28 min; run 017: 42 min
global route        19 min       run 014: 10 min 45 s
detailed route      5 h 36 min   run 014: 2 h 42 min in all; run 017:
                                 5 h 13 min
final report        7 min        run 014: 5 min
ECO, three rounds   1 h 54 min   run 014: 54 min; 56, 36 and 22 min
views, sign-off,    51 min       run 014: 41 min
own checks
whole run           about 9 h    run 014: 5 h 01 min; in two parts,
                                 09:16 to 16:05 and 16:42 to 19:28
==================  ===========  ====================================

Detailed route's iterations left 17,549, 2,607, 1,779, 73, 11, 10, 10
and 0 violations, run 017's and run 013's counts; the first four took
57 min, 1 h 26 min, 1 h 0 min and 37 min, and the stubborn-tiles
iteration 53 min (``5_2_route.log``: 5 h 31 min in the router). Peak
memory was 23.3 GB. The stage ran from 10:17 to 15:53 UTC and the final
report to 16:01 UTC.

3. Routed block
===============

SHA-1 (first 20 hex digits), against run 014's record:

===========================  ====================  ====================  =========
File                         Run 014               Run 018               Verdict
===========================  ====================  ====================  =========
base/5_2_route.odb           26744e81bf961b3530d8  11785705a43de511c4d1  different
base/6_1_fill.odb            8b4c0c1dcbe3a467625c  985a3283ed47e6c0c493  different
base/6_final.def             3fa6dcd1f86dd1227953  3fa6dcd1f86dd1227953  equal
base/6_final.gds (content)   878d23b95ea15e9d02ae  878d23b95ea15e9d02ae  equal
base_eco1/6_1_fill.odb       65f377c31664fb40c428  e9896d96ba56cf8db007  different
base_eco2/6_1_fill.odb       b78384f071b9a402e9fe  ff86fae317dc515c60cc  different
base_eco/6_final.odb         779b84ffd8b90c9a230e  c6a175e5cf3e33a4a431  different
base_eco/6_final.def         ed641fdbe64590e2ce47  ed641fdbe64590e2ce47  equal
base_eco/6_final.v           61e5528b8c314f7560c0  61e5528b8c314f7560c0  equal
base_eco/6_final.gds         005e1318dfdea6430b5c  005e1318dfdea6430b5c  equal
(content)
base_eco/6_final.spef        1ab48ded7e0da2d0c4c1  1ab48ded7e0da2d0c4c1  equal
(content)
===========================  ====================  ====================  =========

GDS and SPEF are compared by content, without the dates they carry, with
the digests of ``scripts/compare_runs.py``; run 014's build is not on
this host, so ``make compare-runs`` could not be run against it, and the
comparison is with the SHA-1 figures of run 014's record.

The routed DEF before the ECO equals run 014's and run 017's, so the
routed block is run 014's; the databases differ in their bytes as run
014's differed from run 013's (section 5). The final report
(``6_final_agg.rpt``) gives +14.8 ps of setup at SS and +218.5 ps at
FF, no negative total, hold -12.7 ps at SS and -9.2 ps at FF before the
ECO (which repairs it), SLVT 4.8%, 0 routing violations, IR drop 1.60%
in the flow's own analysis, and ``clk`` latency 425.7 to 561.2 ps at SS
over 10,408 registers.

The ECO rounds made run 013's and run 014's changes: in the first, 11
threshold swaps, 205 nets routed and three checks of 12, 1 and 0
markers; in the second, 98 nets routed and checks of 5 and 0 markers; in
the third, 2 nets routed and checks of 1 and 0 markers
(``7_eco.log`` of each round). The signed-off DEF, netlist, GDS and SPEF
equal run 014's. The three ECO databases differ from run 014's in their
bytes, although the ECO's route clears the access patterns that the
global route database carries; the database API does not show in which
fields, and run 014's databases are not on this host to compare them
with ``scripts/compare_odb.py``. Runs g105 and g106 of the grade differed
in the same way (doc/plan.rst, section 8.4).

4. Sign-off
===========

``make signoff`` ran ``signoff run signoff/agg.toml`` on the third ECO
round's database and gave **SIGNOFF PASS** with 31 checks passed, frozen,
antenna and levels not applicable (19:05 to 19:20 UTC). ``rebuilt``
passed 10 of 10 items against the committed views, and ``record`` 21 of
21 against ``runs/signoff.csv``. The project's own checks then passed 9
of 9 (scan shift on 16 chains and 10,414 scan flops, the 4-state reset,
RC correlation, WNS correlation, stage margins, SLVT share 4.8%, the M7
reservation, the floorplan, and no hold buffer at an SRAM input), and
the hand-off check passed, with every Liberty arc within 0.45 ps of the
block. The log of ``make signoff`` holds no error line and ends with the
hand-off check's PASS.

============  ==========================================================================
Check         Result
============  ==========================================================================
slack         setup +14.9 ps at SS, hold +5.0 ps at FF (+20.4 ps at SS, +10.9 ps at TT)
clocks        clock slew 47.7 ps; port skew 41.9 ps
electrical    worst pin slew 291.7 ps at SS against 320 ps; worst capacitance 13.39 fF
              against 23.04 fF
ir            1.219% on VDD and 1.182% on VSS, against 2.5%
power         73.80 mW on the workload at SS
routing, drc  0 violations, 0 opens, 0 shorts; the DRC deck's 258 rules pass
============  ==========================================================================

These are run 014's figures (``runs/014_release_rebuild.rst``, section 3).

``signoff run signoff/agg.toml -D variant=base -D eco=base_eco --release
--out build/signoff/agg-release`` on the same database, 19:29 to 19:51
UTC, gave **SIGNOFF PASS** as well, 31 checks under the release bars,
with frozen, antenna and levels not applicable. No ``--record`` was run,
since no figure moved.

A fresh clone of the landing commit, linked to run 018's build folder,
read every stage as kept in ``make -n signoff NUM_CORES=8``: synthesis,
floorplan, placement, clock tree, global route, detailed route, final
report and the three ECO rounds. The commits after 2098b89 change run
records, the README and documents only.

5. Not run or left open
=======================

- One ``make signoff NUM_CORES=8`` of the block took about 9 h 35 min of
  running on this host kind, longer than the host kept its runs; it
  finished because the build folder survived the stop and the stamps
  let the same command resume. The thread count stays pinned at 8,
  since the placer and router give other results at another count
  (``flow/flow.mk``).
- The global route, detailed route, fill and ECO databases are not equal
  in their bytes to run 014's (sections 1 and 3); the router's pin access
  is not deterministic (doc/plan.rst, section 8.4). The signed-off DEF,
  netlist, GDS and SPEF are equal.
- The reports of hold buffers after the clock tree and global route
  (``4_cts_hold_buffers.txt``, ``5_1_grt_hold_buffers.txt``) are
  written again when ``scripts/hold_buffers.py`` is newer than the
  report, by date and not by content, so the resumed command wrote both
  again from the kept databases (1,565 and 1,835 hold buffers, none at an
  SRAM input). No stage database is redone that way.
- The 1.1 GHz grade was not rebuilt here; runs g106 and g107 signed it
  off on the same stage inputs.
