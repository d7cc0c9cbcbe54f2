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
ECO, three rounds   unfinished   run 014: 54 min; started at 16:01
                                 UTC and ended by the machine's stop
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
===========================  ====================  ====================  =========

The routed DEF before the ECO equals run 014's and run 017's, so the
routed block is run 014's; the databases differ in their bytes as run
014's differed from run 013's (section 5). The final report
(``6_final_agg.rpt``) gives +14.8 ps of setup at SS and +218.5 ps at
FF, no negative total, hold -12.7 ps at SS and -9.2 ps at FF before the
ECO (which repairs it), SLVT 4.8%, 0 routing violations, IR drop 1.60%
in the flow's own analysis, and ``clk`` latency 425.7 to 561.2 ps at SS
over 10,408 registers.

4. Sign-off and the landing commit
==================================

Not reached at the landing commit: the first ECO round had started and
written no stamp, and the views, ``make signoff``'s sign-off and
``signoff run signoff/agg.toml --release`` did not run on a database of
run 018, so its ECO databases were not compared with run 014's. The stamps of every stage that finished are in
run 018's build folder, so the same command in the same clone starts at
the first ECO round. On this host the ECO rounds are expected to take
about 1.5 h and the views and sign-off about 1 h (run 014's 54 and 41
minutes, times the 1.5 to 2.2 that this host's stages took). Run 014's
sign-off on the same stage inputs stands (SIGNOFF PASS, 31 checks, and
``--release`` PASS).

5. Not run or left open
=======================

- One ``make signoff NUM_CORES=8`` of the block takes about 9 h on this
  host kind, more than the host keeps its runs; the thread count stays
  pinned at 8, since the placer and router give other results at
  another count (``flow/flow.mk``).
- The global route and detailed route databases are not equal in their
  bytes to run 014's (section 1); the router's pin access is not
  deterministic (doc/plan.rst, section 8.4).
- The 1.1 GHz grade was not rebuilt here; runs g106 and g107 signed it
  off on the same stage inputs.
