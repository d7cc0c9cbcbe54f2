.. ==================================================================
.. index.rst : table of implementation runs
.. ==================================================================

======================
Implementation runs
======================

Each run is listed below with the stage it reached and its figures. Slack
is the worst setup slack at the SS corner in functional mode, in ps, from
the flow's own report at the last stage reached (for run 005, from
sign-off, before the ECO; for run 008, from sign-off after the ECO, a
layout whose netlist fails equivalence; for runs 009 and 010, from
sign-off after the ECO of commit 8918868 and 8695091; for run 011, from
sign-off after the ECO of commit 7f9b49c; for 011b, from sign-off on run
011's database after a fourth ECO round with the scripts of a0364d9,
SIGNOFF PASS; for run 012, a clean clone, from sign-off after the ECO of
b22f7c6, SIGNOFF PASS; for run 013, a clean clone of 595453e, from
sign-off after its ECO, SIGNOFF PASS with its views committed; for run
014, a clean clone of 6177b1d, from its own ``make signoff``, SIGNOFF
PASS; runs 015 and 016 built the spare-cell settings of 8c16290, which
are not part of the build; run 017, a clean clone of e74cbe0, from its final
report before the ECO, whose rounds had not finished; run 018, a clean
clone of 2098b89, from its own ``make signoff``, SIGNOFF PASS). Hold is the worst hold slack over the corners. Area is the standard-cell
area in um2, macros left out. A dash marks a figure that the stage does
not give.

====  ==========  =========  ==========  ======  =========  ======  ========  =====  ======  ============================
Run   Date        Commit     Stage       WNS     TNS        Hold    Overflow  DRC    Area    Record
====  ==========  =========  ==========  ======  =========  ======  ========  =====  ======  ============================
001   2026-12-25  6537f87    synthesis   \-      \-         \-      \-        \-     5,821   001_trial_synthesis.rst
002   2026-12-25  6537f87    placement   +4.1    0          \-      \-        \-     \-      002_placed.png
003   2026-12-25  65a84e5    placement   +56.4   0          \-      \-        \-     7,285   003_placed_freeze.rst
004   2026-12-25  65a84e5    global rt.  +0.3    0          +4.7    0         87     \-      004_clock_tree_route.rst
005   2026-12-25  0841cf6    sign-off    -1.0    -1.0       -8.5    0         0      8,299   005_routed_signoff.rst
006   2026-12-25  6406d77    sign-off    -6.4    -6.4       -3.8    0         0      7,912   006_scan_order.rst
007   2026-12-25  2ed8c24    global rt.  -0.2    -0.2       +4.9    0         \-     \-      007_calibrated_grt.rst
008   2026-12-25  c898d51    sign-off    +9.2    0          +1.1    0         0      7,894   008_clean_signoff.rst
009   2026-12-26  1f95078    sign-off    +3.1    0          +3.0    0         0      7,870   009_routed_rename.rst
010   2026-12-26  1daa14e    sign-off    +11.2   0          -0.6    0         0      7,877   010_head_signoff.rst
011   2026-12-26  fa0aa06    sign-off    +16.6   0          +5.1    0         2      7,849   011_closure.rst
011b  2026-12-26  a0364d9    sign-off    +16.6   0          +5.1    0         0      7,849   011_closure.rst
012   2026-12-26  b22f7c6    sign-off    +40.9   0          +3.1    0         0      7,842   012_clean_signoff.rst
013   2026-12-27  595453e    sign-off    +14.9   0          +5.0    0         0      7,808   013_repeatable_flow.rst
014   2026-12-27  6177b1d    sign-off    +14.9   0          +5.0    0         0      7,808   014_release_rebuild.rst
015   2026-12-28  8c16290    global rt.  +38.6   0          +5.0    0         \-     \-      016_spare_cells.rst
016   2026-12-28  8c16290    global rt.  +38.2   0          +5.0    0         \-     \-      016_spare_cells.rst
017   2026-12-28  e74cbe0    final rpt.  +14.8   0          -12.7   0         0      \-      017_restore_clone.rst
018   2026-12-29  2098b89    sign-off    +14.9   0          +5.0    0         0      7,808   018_clean_clone.rst
====  ==========  =========  ==========  ======  =========  ======  ========  =====  ======  ============================

Runs of the 1.1 GHz grade (flow variant ``g1100``, ``clk`` at 0.909 ns)
are listed below with the same columns, timed at 0.909 ns. Run g106 is a
clean clone of 390f800, built there through the last ECO round and
signed off at a50f316, whose stage inputs are the same (release 1.2).
Run g107 is a clean clone of a50f316 itself, built from empty to
sign-off and ``--release``.

====  ==========  =========  ==========  ======  =========  ======  ========  =====  ======  ============================
Run   Date        Commit     Stage       WNS     TNS        Hold    Overflow  DRC    Area    Record
====  ==========  =========  ==========  ======  =========  ======  ========  =====  ======  ============================
g101  2026-12-27  a9fdebc    global rt.  +38.3   0          +5.0    0         \-     \-      g101_first_pass.rst
g102  2026-12-27  1b935f5    global rt.  +38.0   0          +5.0    0         \-     \-      g102_tree_balance.rst
g103  2026-12-27  67371ca    global rt.  +38.0   0          +5.0    0         \-     \-      g103_select_tree.rst
g104  2026-12-27  93f6ce6    sign-off    +20.8   0          +5.0    0         0      7,846   g104_routed.rst
g105  2026-12-27  19d05e3    sign-off    +34.5   0          +5.0    0         0      7,847   g105_routed.rst
g106  2026-12-28  a50f316    sign-off    +34.5   0          +5.0    0         0      7,847   g106_release_rebuild.rst
g107  2026-12-28  a50f316    sign-off    +34.5   0          +5.0    0         0      7,847   g107_release_clone.rst
====  ==========  =========  ==========  ======  =========  ======  ========  =====  ======  ============================

