.. ==================================================================
.. release.rst : release 1.0 of the push aggregator block
.. ==================================================================

==================================
Push aggregator release 1.0
==================================

1. Release
==========

Release 1.0 hands ``agg_top`` to the NIC top as the starting point for
its integration, with the technology set-up, the cell list, the RC and
margin tables and the block's views. The block is **not signed off**:
the release carries the open items of section 4, and a later release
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

2. Sign-off
===========

``signoff run signoff/agg.toml`` on run 010's ECO database gave SIGNOFF
FAIL with 24 checks passed, before the views were committed. With the
views committed, ``signoff run --record`` wrote run 010's figures to
``runs/signoff.csv`` (SIGNOFF OPEN, 27 passed, slack, clocks and
electrical open). ``signoff run --release`` on the same database then
gave **SIGNOFF FAIL** with 28 checks passed, ``record`` and ``rebuilt``
among them: under the release bars the three open checks fail. They are
the items of section 4.

3. Views
========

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

4. Open items
=============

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
