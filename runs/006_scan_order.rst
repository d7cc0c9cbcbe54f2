.. ==================================================================
.. 006_scan_order.rst : scan chains in clock-tree order, scan_en buffered
.. ==================================================================

==========================================================
Run 006: scan chains in clock-tree order, scan_en buffered
==========================================================

Run 004 needed 9,628 hold buffers after the tree and 823 more at global
route, against the plan's 3,500, and left ``scan_en`` as one net of 10,472
pins. This run tried the fixes on the placement of run 004 (frozen RTL
65a84e5, flow inputs up to placement unchanged), starting each try from
the copied placed database as a flow variant of its own (``make flow-grt
FLOW_VARIANT=NAME BACK_FROM=``, 8 threads), and judged each at the clock
tree and global route. The last try, variant ``exp6``, is the flow of
commit 6406d77, and went on to detailed routing.

1. Why the shift paths needed hold buffers
==========================================

Of the 9,628 hold buffers of run 004, 8,491 drove an SI pin, through one
or more buffers. The chains were stitched by location after global
placement, before the tree existed, so that consecutive flops sat on
different branches. Two effects add up on such a link at the fast corner:

- skew: 2,135 links ran from a flop on an earlier leaf to one on a later
  leaf by more than 5 ps;
- on-chip variation: the SDC's clock derates (0.95 early, 1.05 late) apply
  to the clock path below the point where the two branches part. For
  branches that part near the root, about 300 ps down the tree, that is
  about 30 ps, of which clock reconvergence pessimism removal gives back
  only the common part. A typical link read 290 ps of launch clock against
  336 ps of capture clock, with 13 ps of pessimism removed.

The SI pin itself asks little: its hold time at FF is about -3 ps and the
flop's clock-to-QN about 29 ps.

2. Tries at the clock tree and global route
===========================================

Each try changes only the steps after placement. Hold buffers are counted
after the tree (4_cts) and added at global route (5_1_grt). Setup is the
worst slack at SS, hold the worst at FF, both on estimated parasitics.
Scan wire is the Manhattan distance along the chains.

=======  ===================================  ========  =======  ========  ========  ========
Variant  Change                               Hold      Hold     Scan      Setup     Hold at
                                              buffers   buffers  wire      at GRT    GRT
                                              (tree)    (GRT)    (mm)      (ps)      (ps)
=======  ===================================  ========  =======  ========  ========  ========
base     run 004, chains by location          9,628     823      19        +0.3      +4.7
exp      each chain by falling arrival,       3,182     372      50        +0.1      +1.6
         5 ps window, nearest first
exp3     as exp, with the array's stage-1     3,166     263      50        +1.1      +0.8
         and stage-2 gates moved later
exp4     each chain along a walk of the       1,693     114      91        -9.8      +3.4
         clock tree, scan_en free
exp6     the flops of each clock along one    1,563     181      66        +1.3      +4.9
         walk of its tree, cut into chains;
         scan_en free with a false path
=======  ===================================  ========  =======  ========  ========  ========

Ordering by arrival alone (``exp``) took away the skew but not the
variation, and left 1,688 hold buffers on SI pins. Walking the tree keeps
consecutive flops on sibling leaves. Walking it inside the fixed chains
(``exp4``) cost 91 mm of scan wire, because a chain's strip crosses many
branches; walking it once for all chains of a clock and cutting the walk
into chains (``exp6``) keeps whole branches in one chain. ``exp5`` was the
same as ``exp6`` without the false path and was stopped in its tree step.

``exp4`` also showed that ``scan_en`` was still held at 0 after the tree:
``read_sdc`` adds to the constraints already loaded, so the functional
SDC's case analysis stayed until it was taken off with
``unset_case_analysis``. Once free, its paths were timed at 1 GHz with a
200 ps input delay, and the SE pins gave the setup misses of ``exp4``
(-2.3 ps after the tree, -9.8 ps at global route). ``scan_en`` is static
in each mode and held constant by sign-off in both, so ``exp6`` sets a
false path from it in the flow; repair then buffered its net for slew and
capacitance with 1,070 buffers.

The array's gate delays (``exp3``, kept in ``exp6``) moved stage 1 by
35.2 ps and stage 2 by 16.6 ps, 24 and 23 ps being asked. Setup after the
tree went from +1.4 to +2.2 ps, because hold buffers on the short paths
into stage 1 took back most of the gain, and the next endpoint was at
+12.8 ps where four had been between +1.4 and +6 ps.

3. Global-route overflow
========================

``flow/scripts/grt_post.tcl`` counts overflow from the congestion report
file of the first global route. For ``exp``, ``exp3`` and ``exp6`` that
file named 2D edges with an overflow of 1 or 2 (8, 26 and 1 in all), in
one column 2 um east of the pin edge of bank 3's low macro (x = 94.1 um,
y = 72 to 85 um), while the router's final table gave 0 on every layer and
the incremental routes after repair wrote no congestion report. The rule
that starts detailed routing (``flow-route`` in ``flow/back.mk``) now reads
the router's final table and the reports of the incremental routes. From
2ed8c24 the stage report names the file's count ``report_2d_overflow``.

4. Detailed route, final report and sign-off of exp6
====================================================

``make signoff FLOW_VARIANT=exp6 BACK_FROM=`` (8 threads) routed ``exp6``
in 8,224 s (2 h 17 min, against 2 h 50 min for run 005), with the
router's count going 18,252, 2,632, 1,884, 123, 5, 4, 4, 0; the antenna
report after routing took seconds instead of 24 min. The final report
(OpenRCX) gave setup -6.4 ps at SS on one endpoint (``u_tracker.beat_data
[176]`` to the row buffer's ``stage_word[92]``, the same path that missed
in run 005, with about 970 ps of logic), hold -4.5 ps at SS and -8.4 ps at
FF, clock latency 442 ps mean and 91 ps spread at SS, and 20,435 um2 of
design area (61%).

The ECO's threshold swap found 3 hold paths and swapped 2 cells, and its
buffer repair then stopped in detailed routing with DRT-1231 (an SE pin
with no access point). The ECO was run again with ``ECO_ROUTE=0``, and
``signoff run signoff/agg.toml -D variant=exp6 -D eco=exp6_eco`` (report
in ``build/signoff/agg-exp6``) gave **SIGNOFF FAIL**, 20 checks passed:

- ``equiv`` and ``rtl``: 19 registers and 4 SRAM inputs (bit 19 of the
  banks' write data among them) have a next state that differs from the
  netlist, and ``gatesim`` fails 12 of its 24 runs with wrong data. The
  layout is functionally wrong. Cause: ``scan_out[2]``, ``[6]`` and
  ``[13]`` were driven through buffers that repair had put on the last
  flop's QN net and that also drove functional loads; the restitch moved
  those buffers' inputs to the new last flop. ``scan_shift_sim`` passed,
  since it checks shifting only. Fixed in ebf08c8, which also makes the
  flow stop if the restitch changes the driver of any functional pin.
- ``power`` and ``ir`` ended in errors after the failed gate-level runs.
- ``record``: cell area 7,912 um2 and wire 519 mm against run 005's
  recorded 8,299 um2 and 471 mm; no power figure.
- open items: setup -6.4 ps (one endpoint), hold -3.8 ps at FF on two SI
  pins fed straight from ``scan_in[1]``, clock slew 129 ps at TT on 48
  pins, slew over 0.32 ns on 5 data pins, 5 scan ports with no buffer.

``scan_en`` no longer appears among the electrical misses. ``exp6`` is
not a candidate for hand-off: its function is wrong.
