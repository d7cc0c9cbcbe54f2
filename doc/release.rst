.. ==================================================================
.. release.rst : releases of the push aggregator block
.. ==================================================================

==================================
Push aggregator releases
==================================

Each release of ``agg_top`` is named by its commit. Release 1.2 adds the
1.1 GHz grade to release 1.1's block, and the notes of releases 1.1 and
1.0 stay below as history.

1. Release 1.2
==============

Release 1.2 hands ``agg_top`` to the NIC top in two grades, both
**signed off**: the block at 1.0 GHz, unchanged from release 1.1, and
the speed grade ``agg_1g1`` at 1.1 GHz (``clk`` at 0.909 ns, flow
variant ``g1100``, doc/plan.rst section 9). It is commit a50f316.

The grade's views and figures come from run g106
(``runs/g106_release_rebuild.rst``), a fresh clone with an empty build
folder, built by ``make signoff FLOW_VARIANT=g1100 NUM_CORES=8``. The
clone was made at 390f800 and built from synthesis through the last ECO
round there. Its hand-off SDC files then differed from the committed ones
in the order of 18 derate lines alone, so ``rebuilt`` failed; a50f316
sorts those lines (d975fb6) and holds both grades' SDC files written
again by that script. a50f316 changes no input of a flow stage, and in
the same clone at a50f316 ``make -n`` read every stage as kept and
``make signoff FLOW_VARIANT=g1100 NUM_CORES=8`` built the views and gave
**SIGNOFF PASS** with 31 checks, ``rebuilt`` against run g105's
views among them, every own check and the hand-off check. ``signoff run
signoff/agg_1g1.toml --release`` on the same database gave **SIGNOFF
PASS** as well, 31 checks under the release bars.

Run g107 (``runs/g107_release_clone.rst``) is a fresh clone of a50f316
itself with an empty build folder. ``make flow-grt FLOW_VARIANT=g1100
NUM_CORES=8`` and then ``make signoff FLOW_VARIANT=g1100 NUM_CORES=8``
in the same clone built it from synthesis to sign-off on 2026-12-28,
02:05 to 05:58 UTC, with no file changed and no stage run by hand. It
gave **SIGNOFF PASS** with 31 checks, ``rebuilt`` 10 of 10 against the
views committed here, ``record`` 21 of 21, every own check and the
hand-off check, and ``signoff run signoff/agg_1g1.toml --release`` on its
database gave **SIGNOFF PASS** with 31 checks. Its stage stamps equal
run g106's, and its signed-off layout, netlists, parasitics and views
equal run g106's and run g105's.

The 1.0 GHz block's stage inputs at a50f316 equal release 1.1's: in run
014's clone, built at 6177b1d, ``make -n`` at a50f316 reads every stage
from synthesis to the last ECO round as kept. Its two SDC views were
written again from run 014's database with the sorting script, with the
same lines, and its Liberty models and scan chains rebuilt byte for
byte. ``signoff run signoff/agg.toml --release`` on run 014's database at
a50f316 gave **SIGNOFF PASS**, 31 checks under the release bars, ``rebuilt``
10 of 10 and ``record`` among them. The repository holds
no tag, so the release is named by its commit here and in the README.

After the release, commit 3ab54fa changed ``.ci/run``, documents and
tests only, and ``make signoff`` in run 014's and run g107's clones kept
every stage there and gave **SIGNOFF PASS** (31 checks) in both grades,
with ``--release`` PASS. Commit 8c16290 then pointed the 1.0 GHz block at
the spare-cell settings of ``flow/block``, which were taken to global
route only (``runs/016_spare_cells.rst``), and commit e74cbe0 returned
every stage input to release 1.2's content: ``git diff a50f316`` at e74cbe0
shows no file that a stage of either grade reads. Run 017, a clean clone
of e74cbe0 (``runs/017_restore_clone.rst``), rebuilt run 014's databases
byte for byte from synthesis through the clock tree, and ``make -n`` at
the landing commit in its build reads those stages and global route as
kept. Its detailed route ended with 0 violations and a routed DEF equal
to run 014's. Run 018, a clean clone of 2098b89, whose stage inputs are
this commit's (``runs/018_clean_clone.rst``), built the block with one
``make signoff NUM_CORES=8``, resumed once by the same command after the
host's stop: **SIGNOFF PASS** with 31 checks, ``rebuilt`` 10 of 10 and
``record`` 21 of 21 among them, 9 of 9 own checks, the hand-off check,
and ``--release`` PASS. Its databases through the clock tree and its
signed-off DEF, netlist, GDS and SPEF equal run 014's, as do the
sign-off figures of run 014's record. ``make -n signoff NUM_CORES=8`` in a clone
of the landing commit linked to its build folder reads every stage, the
ECO rounds among them, as kept.

1.1 Views of the grade
----------------------

The grade's small views are in ``handoff/g1100``: run g105's, committed
at 05ccd6e, with the SDC files written again from run g105's database at
a50f316. Runs g106 and g107 rebuilt each of them byte for byte. The large views are
built by ``make handoff-views FLOW_VARIANT=g1100`` into
``build/handoff_g1100``. GDS and SPEF carry the date they were written,
so their SHA-256 below is run g106's own; their content equals run
g105's and run g107's, whose own SHA-256 is in its record. The LEF equals the block's.

=============================  ================================================================
View                           SHA-256 (run g106)
=============================  ================================================================
``agg_top.gds``                ba0c126036fafde965821a9cddc5ece0b02ad16452eceec965d48c95729051be
``agg_top.v``                  6401ccdb37464211491ecb4d19f78e7b489d7d0d5f4c2855cec8e82fb519f870
``agg_top_physical.v``         cf1bd93a9de7d65cdf34414fdee50dc75e9570061ac47d20a0f051b546f3f760
``agg_top_slow.spef``          0e9e49926c8e969e4483047ec71f725fc6b8835bc96026e2b4f72915f1c7cabc
``agg_top_fast.spef``          0e9e49926c8e969e4483047ec71f725fc6b8835bc96026e2b4f72915f1c7cabc
``agg_top.lef``                f9551cc9204a8c4152841c14ac83fefc8a906875a2544b6685d1c2a4f870553c
``agg_top_ss.lib``             e68735f407b15ebbf8ded6c92c5de99b0532675392763a89ea0cb4c16bafb889
``agg_top_ss_early.lib``       865f94142e7f5923966fdaa06b8116ab08c65c54dc79e5a53d0dd85ff6b4fb5d
``agg_top_tt.lib``             220b46ffb80f7bd99dd6e236125b5c027e29c399097efc24a070f926b05994e3
``agg_top_tt_early.lib``       168ca0c9ef712635ef05b0cb07961ccdf10b8c556f125b013f56c0b830a815ef
``agg_top_ff.lib``             bf327ecb7ed83148313818a0f5ef157bf99e63936cc02ff8f6b47f69f6a1981d
``agg_top_ff_early.lib``       aaf28f187dd776dfd0b53914069a353c0d47b699c54d66a828b31eedb64a5a69
``agg_func.sdc``               2869058b8a958280162dfb6eba4ee129339c71041db70fef173753864dd416dc
``agg_shift.sdc``              f1d7caba719658cbdb9fe06ed81008584bc46deed2a6f29a6a1607e4b30dd1be
``agg_top_scan_chains.txt``    3ba79f91d6e16e538172677f52a5da82da1e844dd2c93509b585b0aa645c2107
=============================  ================================================================

The Liberty models read back within 0.40 ps of the block's own timing at
SS, TT and FF. The SRAMs have a typical view only, so every SRAM arc is
an estimate. The integration notes for the grade are
``doc/integration.rst`` section 9, and its RC, stage margin and cell
tables are ``doc/g1100_rc_table.rst``, ``doc/g1100_stage_margins.rst``
and ``doc/g1100_cell_list.rst``, generated from run g105, whose figures
run g106 repeats.

The block's views are release 1.1's (section 2.1) with the two SDC files
in sorted order; their SHA-256 at a50f316 is
``be222cdd9622bb79284ac61d49fd6fbc7563b5c8853d6eafc521792ebb9f50db`` (``agg_func.sdc``) and ``87a5bcba6ea9cd1b3012802b554e9acce8c09343716f6d4623b985ae4cfa527d`` (``agg_shift.sdc``).

1.2 Changes since release 1.1
-----------------------------

============================  ==========================================================
Change                        Effect
============================  ==========================================================
Speed grade ``agg_1g1``       Flow variant ``g1100`` (``flow/g1100``, constraints and
                              sign-off configuration ``signoff/agg_1g1.toml``): the tree
                              balanced between units, the select class's repeater tree,
                              the grade's own layer RC and stage margin table, and a
                              repair margin on the tracker-to-row-buffer paths.
Hold buffers at an SRAM       ``make hold-buffers`` and the flow reports count every hold
input                         buffer on a combinational cone that ends at an SRAM input
                              pin. Release 1.1's block has none by that count.
Generated tables by variant   ``make tables FLOW_VARIANT=g1100`` writes the grade's RC,
                              stage margin and cell tables; the block's regenerate byte
                              for byte.
Sorted SDC views              The hand-off SDC's library-cell derate lines are sorted
                              (d975fb6), so that a rebuild writes equal files.
Flow items                    ``make -n`` builds nothing and runs no sign-off; two makes
                              in one checkout build the platform once.
============================  ==========================================================

1.3 Margins that stay thin in the grade
---------------------------------------

The figures below pass and are the closest to their limits, from run
g106, which repeats run g105 (the reset register's arrival is read from
run g105's port skew report, on the same layout).

================================  ==============  ========  ==============================================
Figure                            Run g106        Limit     Note
================================  ==============  ========  ==============================================
setup at SS                       +34.5 ps        0         the egress ``select_last`` register from the
                                                            replicator's ``issue_entry``
hold at FF                        +5.0 ps         0         the ECO's hold margin
worst pin slew                    276.6 ps        320 ps
reset register's clock, SS        22.1 ps after   about 20  ``u_reset_core.metastable``, the latest port
                                  the mean        ps        register; no reset flop copy was built (review
                                                            row G2), and ``m_axis_tvalid`` meets with +67.3 ps
================================  ==============  ========  ==============================================

The workload runs ``clk`` at 0.910 ns, since the testbench's 1 ps
resolution rounds the half period up, so the grade's power figure
(81.44 mW) is about 0.1% low on its dynamic part.

A rebuild is not guaranteed to give these databases byte for byte: the
router's pin access stores access points in no fixed order (run g106's
global route and detailed route databases differ from run g105's in 80
access points), and the flow's synthesis SDC gives its derate lines in no
fixed order, so a build can rerun stages that another would keep. Run
g106's signed-off layout, netlist, parasitics and views equal run g105's.

2. Release 1.1
==============

Release 1.1 hands ``agg_top`` at 1.0 GHz to the NIC top, **signed off**.
It is commit 6177b1d, and its views and figures come from run 014
(``runs/014_release_rebuild.rst``), a clean ``make signoff NUM_CORES=8``
of that commit, which gave **SIGNOFF PASS** with 31 checks, ``rebuilt``
among them, every own check and the hand-off check. ``signoff run
signoff/agg.toml --release`` on the same database gave **SIGNOFF PASS**
as well, 31 checks under the release bars. The commit's stage inputs
equal those of run 013 (595453e), whose committed views run 014 rebuilt.
The repository holds no tag, so the release is named by its commit here
and in the README.

2.1 Views
---------

The small views in ``handoff/`` are run 013's, committed at b69cd72, and
run 014 rebuilt each of them byte for byte. The large views are built by
``make handoff-views``. GDS and SPEF carry the date they were written, so
their SHA-256 below is run 014's own. Every other file's checksum is that
of any rebuild that repeats run 014.

=============================  ================================================================
View                           SHA-256 (run 014)
=============================  ================================================================
``agg_top.gds``                c70a08639b8afce97733f6e941a231ff5da30bf79453db042e67ee44c277f3d3
``agg_top.v``                  3587fa135f614c5281b01453653fb2dd9944bf2704ab837cc02ac7145470c732
``agg_top_physical.v``         586fd72c16c61b404ab5eccbe8e0616933027cf6e55a10f6af7ce5fa0a42999b
``agg_top_slow.spef``          6bb65b7af80f6e886a231d1c8db548df31eb6db2ed1e41895ce7a0dfb0ff47a3
``agg_top_fast.spef``          6bb65b7af80f6e886a231d1c8db548df31eb6db2ed1e41895ce7a0dfb0ff47a3
``agg_top.lef``                f9551cc9204a8c4152841c14ac83fefc8a906875a2544b6685d1c2a4f870553c
``agg_top_ss.lib``             57182fc6f01ace0d97c229e952f1f2d38de3a8ac7e89df6f7d8329267365800a
``agg_top_ss_early.lib``       f19b1082fccfaf851ef93d07aa77d0c9e2a2ceab6d737e518d224b6969a1cd1f
``agg_top_tt.lib``             84679aea2aefcbfdf7c352215b9609aca5eea7401995ff406b91ac01f1ae37f8
``agg_top_tt_early.lib``       0f6fb8c68ddffa2803711e37c40e995f441f3efd65afde39b6b4fb3c3a6b30c8
``agg_top_ff.lib``             519f3e1aea1a47f8ab534b89af476a3dbf793d46b133555429d6683a8f85c7c4
``agg_top_ff_early.lib``       ddbe430827302f508b4b24f6dcb4e1ef274a333fd56a32d799732008d354fe0a
``agg_func.sdc``               010f944efca8c00073cf868a6204900724cd71eada2bdab1103ddb2cb89693d6
``agg_shift.sdc``              56a62af7997fa3dd857e181a97416223a09414386c9ac0241cea2a8eae0267d7
``agg_top_scan_chains.txt``    4bc7309e858d61aeea2acd3be5bdb69f71ce54af1c3708c1acfaca485bcf9561
=============================  ================================================================

The Liberty models read back within 0.45 ps of the block's own timing at
SS, TT and FF. The SRAMs have a typical view only, so every SRAM arc is
an estimate. The integration notes are ``doc/integration.rst``, and the
RC, stage margin and cell tables in ``doc/`` are generated from run 013,
whose figures run 014 repeats.

2.2 Changes since release 1.0
-----------------------------

The table lists what changed in the block and its flow between release
1.0 (run 010) and release 1.1.

============================  ==========================================================
Change                        Effect
============================  ==========================================================
Hold repair and slew repair   Hold under +5 ps at any corner and pin slew within 5% of
in every ECO round            its limit are repaired (b320606). Release 1.0's hold miss
                              (-0.6 ps) and pin slew miss (549 ps) are closed.
M5 and M7 capacitance         x1.090 and x1.100, the signal wire weighted by routed
                              length (b320606). Correlation -4.6% and +1.0%, against
                              +9.0% and +9.6% before.
Global route repairs on one   The leaf and timing repairs inside the incremental route
thread                        and the ECO's repairs run on one thread (595453e), so
                              their new cells no longer follow the threads' order.
Clock and hold closure in     The ECO removes SRAM clock delay buffers where SRAM inputs
the ECO                       miss hold (87a1948) and gives a late port register a clock
                              leaf of its own (6959056). Clock slew is 47.7 ps (62.9 ps
                              in release 1.0), and no hold buffer sits on a cone that
                              ends at an SRAM input (release 1.0: four, by the older
                              count of chains that end at a macro pin).
Stage margin table            Placement +90 ps and the tree +35 ps, set from runs 011 and
                              012 (b923192, e821c53); run 014 meets every figure.
============================  ==========================================================

2.3 Margins that stay thin
--------------------------

The figures below pass and are the closest to their limits, from run 014.

================================  ==============  ======  ================================================
Figure                            Run 014         Limit   Note
================================  ==============  ======  ================================================
setup at SS                       +14.9 ps        0       replicator-to-egress ``select_data``; detailed
                                                          route lost 23.7 ps on it against global route
global route to sign-off WNS      23.6 ps         30 ps   the same path
port skew at SS                   41.9 ps         50 ps   rests on the ECO's leaf copies of the port
                                                          registers' clock, since the tree stage does not
                                                          repair branch-net slew
worst pin slew                    291.7 ps        320 ps  repaired by the ECO above 95% of the limit
hold at FF                        +5.0 ps         0       the ECO's hold margin
================================  ==============  ======  ================================================

A rebuild is not guaranteed to give these views byte for byte. Inside
global route, the router's incremental pin access can choose another
access point for one register, which runs 013 and 014 did not (doc/plan.rst
section 8.4). A rebuild that does can route differently and reproduces
the block within sign-off's ``record`` figures.

3. Release 1.0
==============

3.1 Release
-----------

Release 1.0 hands ``agg_top`` to the NIC top as the starting point for
its integration, with the technology set-up, the cell list, the RC and
margin tables and the block's views. The block is **not signed off**:
the release carries the open items of section 3.4, and a later release
replaces it once they are closed. Release 1.0 is commit 7cb3d05, which
added these notes. The repository holds no tag for it, so the release is
named by that commit.

The views and figures come from run 010 (``runs/010_head_signoff.rst``),
a ``make signoff`` at 4 threads from a clean checkout. Its stages up to
placement were built at commit d6e2de0, the tree to the final report at
1daa14e, and the ECO, views, sign-off and own checks at 8695091. No
input of those stages has changed up to commit 7cb3d05, so ``make
signoff`` there runs the same stages on the same inputs. How far such a
rebuild repeats the database is given in doc/plan.rst section 8.4.

3.2 Sign-off
------------

``signoff run signoff/agg.toml`` on run 010's ECO database gave SIGNOFF
FAIL with 24 checks passed, before the views were committed. With the
views committed, ``signoff run --record`` wrote run 010's figures to
``runs/signoff.csv`` (SIGNOFF OPEN, 27 passed, slack, clocks and
electrical open). ``signoff run --release`` on the same database then
gave **SIGNOFF FAIL** with 28 checks passed, ``record`` and ``rebuilt``
among them: under the release bars the three open checks fail. They are
the items of section 3.4.

3.3 Views
---------

The small views are committed in ``handoff/``, and sign-off's
``rebuilt`` check compares them with the build. The large views stay in
the build folder (``make handoff-views``), with their checksums in
``handoff/MANIFEST.sha256``. All checksums below are SHA-256.

=============================  ================================================================
View                           SHA-256
=============================  ================================================================
``agg_top.gds``                4e2e5284c573e283971d11887a506aefc6edd002c06d274e38d9f44dae5395f3
``agg_top.v``                  c71f530d00c7e0cf4f01492b29f905260759508cfaa24a4271522002dce3be3f
``agg_top_physical.v``         4fdd9d29ef94bce5f14a3461c08ff6fd21821f4b57dc68968f4d845ef8562349
``agg_top_slow.spef``          f92563a08197e00d2dbaef6006956f2aa2cc4e0b34c6573270e081d7139f1f67
``agg_top_fast.spef``          f92563a08197e00d2dbaef6006956f2aa2cc4e0b34c6573270e081d7139f1f67
``agg_top.lef``                f9551cc9204a8c4152841c14ac83fefc8a906875a2544b6685d1c2a4f870553c
``agg_top_ss.lib``             846b4b497940de32b94e985dc2ddcd9044ef9ea9b39bd1381f78c9b37c805c5e
``agg_top_ss_early.lib``       541eddde66bff086e5efd02778c09c89f1f637d4a81415147f20d2cd916d27e1
``agg_top_tt.lib``             f515c6ba5a612432cbb39146093bb0755b12c846c20f8d310a0b15fd43483984
``agg_top_tt_early.lib``       57907a07efbc92299e1f45575e43e1b6fcdd2fac19de640535b012f550fc87e6
``agg_top_ff.lib``             d70cb7e3deb9d2a5e731bdbed0807881ca03228e1d90d1bbf3403a3b6fd636d6
``agg_top_ff_early.lib``       bd22020b50794879db676e4da79bc3ca1d62a9716506255c38aae646f1f24c1e
``agg_func.sdc``               fb58c703c1bbeab05325eb3c9b27de3270dafaf47a52a2662adde1e43f8999d6
``agg_shift.sdc``              ccfafc7c716021daad9dc596910a033ceb79deb04c6e162ab59dc3d58ff57f93
``agg_top_scan_chains.txt``    fc36cd2d3bf37635673a4a58048ae7929e71bd27716ff6cb5a79ef612f6f6716
=============================  ================================================================

ASAP7's extraction rules hold one RC corner, so both SPEF files are the
same extraction. The Liberty models read back within 0.54 ps of the
block's own timing at SS, TT and FF (``make handoff``). The SRAMs have a
typical view only, so every SRAM arc is an estimate.

The technology set-up is ``flow/tech`` (its README gives what it derives
and how to run it for another block), the cell list is
``doc/cell_list.rst``, the RC table ``doc/rc_table.rst`` and the stage
margin table ``doc/stage_margins.rst``, each generated from run 010 by
``make tables``. The integration notes are ``doc/integration.rst``.

3.4 Open items
--------------

The items below are open at the release, each in ``signoff/pending``
with its reason.

================  ======================================================================
Item              Figure in run 010
================  ======================================================================
hold at FF        -0.6 ps on 2 of 22,137 endpoints (``s_axis_tdata[49]`` into the
                  ingress register, and one ``scan_in`` path at -0.1 ps)
pin slew          549 ps against 320 ps on 18 pins behind one repeater that the ECO's
                  slew repair inserted without wire parasitics
clock slew        62.9 ps at TT against 60 ps on 4 of 10,418 clock pins
stage margins     placement +66.1 ps against +88, tree +31.5 against +34, global route
                  +30.1 against +31 (an own check)
hold buffers      4 of 3,086 end at SRAM inputs, where none were planned
================  ======================================================================
