.. ==================================================================
.. g107_release_clone.rst : clean clone of release 1.2 built from empty
.. ==================================================================

======================================================================
Run g107: clean clone of release 1.2, the 1.1 GHz grade from empty
======================================================================

Run g107 is a fresh clone of commit a50f316, release 1.2, with an empty
build folder, built by ``make flow-grt FLOW_VARIANT=g1100 NUM_CORES=8``
and then ``make signoff FLOW_VARIANT=g1100 NUM_CORES=8`` in the same
clone. It had to show that the release commit itself, and not only a
commit with the same stage inputs (run g106, runs/g106_release_rebuild.rst),
builds the grade from synthesis to sign-off with ``rebuilt`` passing on
the views committed from run g105.

The tools are run g106's (runs/g106_release_rebuild.rst): OpenROAD 26Q2,
Yosys 0.69+post, signoff 1.6d, KLayout 0.30.8, on the same host at 8
threads.

1. How the run went
===================

=============================  ==========================================================
Time (UTC), 2026-12-28         Step
=============================  ==========================================================
02:05 to 02:48                 ``make flow-grt``: platform set-up, synthesis to global
                               route, from the empty build folder
03:03 to 04:56                 ``make signoff`` in the same clone: every stage through
                               global route kept by its stamp, detailed route 1 h 52 min
                               (peak 22.3 GB, 22,820 MB in the flow's log)
04:56 to 05:31                 fill, final report, three ECO rounds
05:31 to 05:58                 views, sign-off, own checks, hand-off check:
                               **SIGNOFF PASS**
05:58 to 06:09                 ``signoff run ... --release``: **SIGNOFF PASS**
=============================  ==========================================================

No file of the clone was changed and no stage was run by hand; the
clone's ``git status`` shows only the folder of console logs. The two
commands were two steps of one build, since the first had to end with
the working session; the second found every stage through global route
kept. ``make signoff`` exited 0.

Every stage stamp, synthesis to the last ECO round, equals run g106's,
so both builds read stage inputs of equal content. Detailed route went
from 17,633 to 0 violations in the same iterations as runs g105 and
g106, and its log equals run g106's line for line, once the clone's path
is taken out, but for run times, memory and the database checksum. The
first ECO round's report equals run g106's; sign-off counts 1,409 hold
buffers, none at an SRAM input.

2. Stage databases
==================

``make compare-runs FLOW_VARIANT=g1100 OTHER=`` run g106's build compared
every stage database and the layout, netlists, parasitics and views. The
SHA-1 (first 20 hex digits) of each is given below; GDS and SPEF are
compared without the dates they carry. The command exits 1, as it does
whenever a file differs.

=========================================  ====================  ====================  =========
File                                       Run g106              Run g107              Verdict
=========================================  ====================  ====================  =========
``g1100/1_synth.odb``                      c16c073f901240560c78  c16c073f901240560c78  equal
``g1100/2_1_floorplan.odb``                9db7ac3e09ace87a3742  9db7ac3e09ace87a3742  equal
``g1100/2_4_floorplan_pdn.odb``            38ca4021361483d63fa5  38ca4021361483d63fa5  equal
``g1100/3_3_place_gp.odb``                 8a1da3c414fe3e86e210  8a1da3c414fe3e86e210  equal
``g1100/3_4_place_resized.odb``            ddbb9698fa6264559761  ddbb9698fa6264559761  equal
``g1100/3_5_place_dp.odb``                 9434efa6e08d7665db20  9434efa6e08d7665db20  equal
``g1100/4_1_cts.odb``                      ea23fc88c5c0a4b89178  ea23fc88c5c0a4b89178  equal
``g1100/5_1_grt.odb``                      0c7aac487cc9d2776d00  183c95f3ab382307243a  different
``g1100/5_2_route.odb``                    0b3f3f70db4915d2c1da  5ef0d32b10a9ba074a34  different
``g1100/6_1_fill.odb``                     e217c28b07ecf1bd4707  17162107533922c7697d  different
``g1100_eco1/6_1_fill.odb``                badf55b3b14ac1306aff  2c45d408f9cd6d61bcaa  different
``g1100_eco2/6_1_fill.odb``                badf55b3b14ac1306aff  2c45d408f9cd6d61bcaa  different
``g1100_eco/6_1_fill.odb``                 badf55b3b14ac1306aff  2c45d408f9cd6d61bcaa  different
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

Every view, the layout, netlists and parasitics equal run g106's, and so
run g105's. ``scripts/compare_odb.py`` read the global route, detailed
route and signed-off databases of both runs table by table. Global route
and detailed route differ in 166 pin access points alone (of 17,373 and
17,952), with masters, instances, terminals, nets, guides, wires, pins,
rows and obstructions equal; the signed-off database
(``g1100_eco/6_1_fill.odb``) has every table that the reader exposes
equal, so its difference lies in fields that the database API does not
show. This is the nondeterminism of the router's pin access that
doc/plan.rst section 8.4 describes for runs 013, 014, g105 and g106.

The GDS and SPEF hand-off files carry the date they were written, so
their SHA-256 is run g107's own; their content equals run g106's:

======================  ================================================================
View                    SHA-256 (run g107)
======================  ================================================================
``agg_top.gds``         8366e22a643f94df102a19ed0bda0660807811da298209f7f644ccedfc04a9ac
``agg_top_slow.spef``   8f693a5a81d97adcc721579cd32e6ec6d7bdbd42464fd76ac3b9f1f9362e8516
``agg_top_fast.spef``   8f693a5a81d97adcc721579cd32e6ec6d7bdbd42464fd76ac3b9f1f9362e8516
``agg_top.v``           6401ccdb37464211491ecb4d19f78e7b489d7d0d5f4c2855cec8e82fb519f870
``agg_top_physical.v``  cf1bd93a9de7d65cdf34414fdee50dc75e9570061ac47d20a0f051b546f3f760
======================  ================================================================

Both netlists have the SHA-256 that doc/release.rst section 1.1 gives
from run g106.

3. Sign-off
===========

``make signoff FLOW_VARIANT=g1100 NUM_CORES=8`` ran ``signoff run
signoff/agg_1g1.toml`` on the third ECO round's database and gave
**SIGNOFF PASS** with 31 checks passed, ``frozen``, ``antenna`` and
``levels`` not applicable. ``rebuilt`` passed 10 of 10 items against the
views committed at a50f316, and ``record`` 21 of 21 against
``runs/signoff.csv``. Of the figures in ``report.json``, only the RTL
simulation's run time differs from run g106's (1.016 s against
1.084 s); the rest of the report differs in the build folder's path, in
the checksums of the signed-off database and GDS among its inputs, and
in a note of the fault check on how many large built files its copies
leave out. The own checks passed 9 of 9 (scan shift on 16 chains and
10,414 scan flops, the 4-state reset, RC correlation, WNS correlation,
the grade's stage margins, SLVT share 6.3%, the M7 reservation, the
floorplan, no hold buffer at an SRAM input), and the hand-off check
passed, with every Liberty arc within 0.40 ps of the block's own timing
at SS, TT and FF, as in run g106.

============  ==========================================================================
Check         Result
============  ==========================================================================
slack         setup +34.5 ps at SS, hold +5.0 ps at FF
clocks        register clock slew 44.1 ps at TT; port skew 22.1 / 19.4 / 17.9 ps at
              SS / TT / FF against 45.45 ps
electrical    worst pin slew 276.6 ps at SS against 320 ps
ir            1.385% on VDD and 1.295% on VSS
power         81.44 mW on the workload at SS
routing, drc  no violation
============  ==========================================================================

``signoff run signoff/agg_1g1.toml -D variant=g1100 -D eco=g1100_eco
--release --out build/signoff/agg_1g1-release`` on the same database,
05:58 to 06:09 UTC, gave **SIGNOFF PASS**, 31 checks under the release
bars, ``rebuilt`` 10 of 10 and ``record`` 21 of 21 among them. No
``--record`` was run, since no figure moved. The layout equals run
g105's, whose picture is ``runs/g105_routed.png``.

4. Not run or left open
=======================

- The 1.0 GHz block was not built in this clone. Its stage inputs at
  a50f316 were shown equal to release 1.1's in run 014's clone, where
  ``make -n`` reads every stage as kept (doc/release.rst section 1).
- The global route, detailed route and ECO databases are not equal in
  their bytes to run g106's (section 2). The signed-off layout,
  netlists, parasitics and every view are.
