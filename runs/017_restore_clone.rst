.. ==================================================================
.. 017_restore_clone.rst : clean make signoff after the restore
.. ==================================================================

===========================================================================
Run 017: clean ``make signoff`` of commit e74cbe0 (release 1.1's inputs)
===========================================================================

Run 017 is a fresh clone of commit e74cbe0 with an empty build folder.
``make signoff NUM_CORES=8`` ran as one command from 20:17 UTC on
2026-12-28, with no file of the clone changed and no stage run by
hand. Commit e74cbe0 returned every stage input of the 1.0 GHz block to
its content at release 1.2 (a50f316), which is release 1.1's (6177b1d):
``git diff --stat a50f316 e74cbe0`` lists CI, documents, tests, run
records, the grade's hand-off checksum list (``handoff/g1100``, whose
GDS and SPEF sums carry run g106's dates) and the folder ``flow/block``,
which no make target reads. The
build folders of runs 013 and 014 were on a machine that has since been
replaced, so run 017 is compared with the SHA-1 figures that run 014's
record gives (``runs/014_release_rebuild.rst``, section 1) and with the
views committed from run 013.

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

The tools and binaries are run 014's. The host is another: run 014's was
an AMD EPYC, and every stage here took 1.5 to 1.8 times as long.

1. Stage databases
==================

SHA-1 (first 20 hex digits) of each database, against run 014's record.

===========================  ====================  ====================  =========
File                         Run 014               Run 017               Verdict
===========================  ====================  ====================  =========
base/1_synth.odb             c16c073f901240560c78  c16c073f901240560c78  equal
base/2_4_floorplan_pdn.odb   38ca4021361483d63fa5  38ca4021361483d63fa5  equal
base/3_5_place_dp.odb        f04415dd239489989136  f04415dd239489989136  equal
base/4_1_cts.odb             f359a89e31d5e8154e39  f359a89e31d5e8154e39  equal
base/5_1_grt.odb             a06a32e4a6d1612e45bd  dfeae556426ba0e0c8e2  different
===========================  ====================  ====================  =========

The global route database differs in its bytes, as run 014's differed
from run 013's (unused pin access patterns). Its report
(``5_1_grt_agg.rpt``) gives run 014's figures: +38.5 ps of setup at SS,
+3.7 ps of hold at FF, SLVT 4.8%, and the leaf repair moved 17 buffers
and inserted 21. The stage held 1,835 hold buffers (1,813 functional,
22 shift), none at an SRAM input. Detailed route began with 17,549
violations, run 014's count.

2. Run time
===========

Detailed route first started at 21:19 UTC on 2026-12-28 and was ended in
its sixth iteration, at 11 violations, when the machine's runs stopped.
The same ``make signoff NUM_CORES=8`` was started again in the same
clone at 02:27 UTC on 2026-12-29: it kept synthesis to global route by
their stamps and ran detailed route again from run 017's global route
database, from 02:34 to 07:45 UTC. Its iterations left 17,549, 2,607,
1,779, 73, 11, 10, 10 and 0 violations (the counts of the first five
equal the first attempt's), in 5 h 13 min, peak 23.3 GB.

==================  ===========  ====================================
Stage               Run 017      Notes
==================  ===========  ====================================
synthesis to tree   42 min       run 014: 28 min
global route        19 min       run 014: 10 min 45 s
detailed route      5 h 13 min   run 014: 2 h 42 min in all
final report        6 min        run 014: 5 min
ECO, three rounds   unfinished   run 014: 54 min
==================  ===========  ====================================

3. Routed block
===============

SHA-1 (first 20 hex digits), against run 014's record:

===========================  ====================  ====================  =========
File                         Run 014               Run 017               Verdict
===========================  ====================  ====================  =========
base/5_2_route.odb           26744e81bf961b3530d8  4edfe28f90c237bfecad  different
base/6_1_fill.odb            8b4c0c1dcbe3a467625c  70d3558cc10237605811  different
base/6_final.def             3fa6dcd1f86dd1227953  3fa6dcd1f86dd1227953  equal
===========================  ====================  ====================  =========

The routed DEF before the ECO equals run 014's, so the routed block is
run 014's; the databases differ in their bytes as run 014's differed
from run 013's (section 5). The final report (``6_final_agg.rpt``) gives
+14.8 ps of setup at SS and +218.5 ps at FF, no negative total, hold
-12.7 ps at SS and -9.2 ps at FF before the ECO, SLVT 4.8%, and 0
routing violations.

4. Sign-off and the landing commit
==================================

Not reached at the landing commit: the run was in the first ECO round's
extraction (``signoff run --only parasitics``) when the commit was
made, so ``signoff run signoff/agg.toml --release`` on a database of run
017 was not run, and the ECO databases and views were not compared with
run 014's. Run 014's sign-off on the same stage inputs stands (SIGNOFF
PASS, 31 checks, and ``--release`` PASS).

In a fresh clone of commit 3a1e3e0 with its ``build`` linked to run 017's
build folder, before detailed route had finished, ``make -n signoff
NUM_CORES=8`` printed::

  synth: inputs unchanged, 1_synth_unscanned.odb kept
  floorplan: inputs unchanged, 2_floorplan.odb kept
  place: inputs unchanged, 3_place.odb kept
  cts: inputs unchanged, 4_cts.odb kept
  grt: inputs unchanged, 5_1_grt.odb kept
  route: would run, inputs changed

Detailed route had then written no stamp; it has one now, and so does
the final report.

5. Not run or left open
=======================

- The global route and detailed route databases are not equal in their
  bytes to run 014's (section 1); the router's pin access is not
  deterministic (doc/plan.rst, section 8.4).
- The 1.1 GHz grade was not rebuilt here. Its stage inputs are release
  1.2's as well (``git diff --stat a50f316`` shows no file that a grade
  stage reads), and runs g106 and g107 signed it off.
