.. ==================================================================
.. 012_clean_signoff.rst : make signoff from a clean clone
.. ==================================================================

=========================================================================
Run 012: ``make signoff`` from a clean clone, M2 resistance recalibrated
=========================================================================

Run 012 is a fresh clone of commit 2532ba6 with an empty build folder,
run at 8 threads. ``make signoff NUM_CORES=8`` ran from 12:39 to 15:53
UTC on 2026-12-26: synthesis, floorplan, placement, clock tree, global
and detailed route, three ECO rounds, hand-off views, the whole ``signoff
run`` in both modes, the project's own checks and the hand-off check. No
file of the clone was changed during that run, and no stage was run by
hand. Sign-off failed on port skew (52.1 ps against 50 ps, section 4).

The ECO was then given a step for that cause (commits 6959056 and
b22f7c6, section 5). The same clone was brought to b22f7c6 and ``make
handoff-views NUM_CORES=8`` ran from 16:13 to 16:58: the stages up to the
final report were kept by their content stamps, and the three ECO rounds
and the views were made again. The views were committed (eb979e6), the
clone brought to that commit, and ``signoff run --record`` gave **SIGNOFF
PASS** (section 6); ``make own-checks``, ``make handoff-check``, ``make
hold-buffers`` and ``make path-classes`` then ran on the same database.
These are the steps of ``make signoff`` at eb979e6, run one by one so
that the views could be committed before the sign-off that compares
them.

.. image:: 012_routed.png
   :width: 60%

The picture is the routing view of the last ECO round's report at
b22f7c6 (``final_routing.webp.png`` in ``reports/asap7/agg/base_eco``,
scaled to half size).

1. Flow changes since run 011
=============================

============  ======================================================================
Commit        Change
============  ======================================================================
a0364d9       the ECO check reads marker net names as written, stops on a name it
              cannot find, and reroutes a clock net named in a marker
2532ba6       M2 resistance 0.03183 kohm/um (was 0.03546), from run 011's
              extraction (-10.2% on 57 nets); the signal wire value weighted by
              run 011's routed length, 0.02341 kohm/um and 0.1715 fF/um (was
              0.02413 and 0.1714)
6959056       the ECO gives a port register more than 40 ps after the mean clock
              arrival a leaf of its own (section 5); b22f7c6 makes it after the
              timing repair
============  ======================================================================

2. Stages
=========

Setup and hold are the flow's own figures in ps, at the slow (SS) and
fast (FF) corners.

=============  =========  =========  =========================================================
Stage          Setup SS   Hold FF    Notes
=============  =========  =========  =========================================================
placement      +92.4      \-         ideal clocks; the repair resized 31 cells (28 threshold
                                     swaps); read data 10.9 um a net north and 16.3 um south,
                                     density map ``012_density.png`` (peak bin 108%)
clock tree     +43.1      +5.1       1,331 hold buffers, none at an SRAM input; 242 clock pins
                                     over 45 ps (worst 72.5 ps) before the leaf repair (40
                                     buffers moved, 7 added), none after; clock gate delays
                                     19.8 of 24.0 ps and 15.9 of 23.0 ps asked
global route   +39.2      +4.6       leaf repair on the router's parasitics: 64 pins over
                                     45 ps (worst 52.7 ps), 12 buffers moved and 15 added,
                                     none after; 60 hold buffers before it and 337 after
detailed       \-         \-         1 h 43 min at 8 threads, peak 24.0 GB; 17,949, 2,721,
route                                1,932, ..., 0 violations
final          +40.7      -5.0       hold -7.2 ps at SS
=============  =========  =========  =========================================================

Every stage meets its figure in ``flow/stage_margins.tsv`` before any ECO
(+89, +34, +31 and +10 ps). Detailed route read 1.5 ps better than global
route at SS (run 011: 6.1 ps worse).

3. ECO at 2532ba6
=================

Each round read sign-off's own extraction of the block it repaired and
the flow's SDC read again on it, at 8 threads. Figures are that session's
in ps before its repair.

=======  =========  =========  ===============================================================
Round    Setup SS   Hold FF    Notes
=======  =========  =========  ===============================================================
1        +40.7      -5.0       hold -7.8 ps at SS; no pin over its limits; 36 threshold
                               swaps (FF hold then -0.3 ps) and 13 hold buffers; 321 nets
                               routed with 45,496 held; two checks found 5 markers (one net,
                               ``net21627``) and then 0 (15 min)
2        +41.1      +2.2       hold +19.1 ps at SS; no marker carried, no pin over its
                               limits: nothing to repair, database unchanged (8 min)
3        +41.1      +2.2       as round 2 (7 min)
=======  =========  =========  ===============================================================

A round repairs only a negative slack, a pin over its limits or a
carried marker; the 5 ps hold margin applies to what it repairs.

The three rounds took 15, 8 and 7 minutes.

4. Sign-off at 2532ba6
======================

``make signoff`` ran ``signoff run`` on the third round's database in
both modes: **SIGNOFF FAIL**, 28 checks passed. Three failed:

- ``clocks``: port skew 52.1 ps at SS against 50 ps, one of 307 port
  registers over, ``u_reset_core.reset_n_out`` at 507.7 ps against a
  mean of 455.6 ps (45.0 ps at TT and 41.2 ps at FF, both within).
- ``rebuilt``: the committed hand-off views were those of run 011.
- ``record``: setup +41.1 ps against +16.6 ps recorded for run 011,
  outside the 2% band.

Everything else passed: setup +41.1 ps and hold +2.2 ps at FF, clock
slew 46.2 ps, routing with no violation, IR drop 1.157% and 1.181%,
power 73.85 mW. Every own check passed, ``rc_correlation`` among them
(M2 R -3.1%), and the hand-off check passed.

5. Port skew: cause and fix
===========================

The two reset synchronizer flops of ``u_reset_core`` sit on the south
edge beside the ``rst_n`` port, and both are port registers (``rst_n``
reaches their reset pins, and ``reset_n_out`` starts the path to
``m_axis_tvalid``). On sign-off's SPEF at SS ``reset_n_out``'s clock
runs root, tap, eight delay buffers, the register trunk and three branch
levels to ``clkbuf_3_2_0``, a BUFx12 that drives twelve leaves and
48.0 fF: the slew at the input of its leaf, ``clkbuf_leaf_81``, is
92.6 ps, and that leaf, with 25 registers, takes 46.4 ps. The tree and
its leaf repair hold register clock pins to 45 ps of slew at SS, but
not the branch nets above them, and judged the tree on estimates.

A search of the leaf nets within 30 um found none under +49 ps from the
mean (every one hangs on the same slow branch), and the nearest within
40 ps was 54 um away. The ECO (``flow/scripts/eco.tcl``) therefore gives
a port register more than 40 ps after the mean a leaf of its own: a copy
of its leaf buffer on the leaf buffer's own input net, beside the
register, driving the far port registers of that leaf alone. Only a leaf
reached from the clock port through buffers alone is copied, so no clock
gate and no inversion changes; equivalence, gate simulation and the scan
shift check pass on the result. The first version made the copies
before the timing repair; the repair then timed the whole branch net,
whose new pin had no parasitics, on wire load models and inserted 163
hold buffers where the extraction asked for 13. That session was
stopped, and b22f7c6 makes the copies after the repair, so that the next
round reads the routed leaves.

At b22f7c6 the first round copied ``clkbuf_leaf_81`` and
``clkbuf_leaf_82`` (``port_clock_leaf_0`` and ``_1``, BUFx12), one for
each flop, and routed 326 nets with 45,493 held; two checks found 5 and
then 0 markers. The second round read the flops at +44.7 and +44.6 ps
from the mean, on leaves of their own, and found nothing to repair (hold
+3.1 ps at FF); the third round likewise. The copy saved only 7 ps,
since most of the lateness is in the branch net, not the leaf: the port
skew now passes with 5.4 ps to spare. A fix at its cause repairs the
slew of the tree's branch nets during the tree stage, which reruns every
stage from there and has not been done.

6. Sign-off
===========

With the views of b22f7c6's ECO committed (eb979e6), ``signoff run
signoff/agg.toml -D variant=base -D eco=base_eco --record`` gave
**SIGNOFF PASS**, 30 checks passed, frozen, antenna and levels not
applicable, record written (7346845).

==========  ==========================================================================
Check       Result
==========  ==========================================================================
function    ``equiv``, ``rtl``, ``structure`` and ``gatesim`` (24 of 24 runs) pass
slack       setup +40.9 ps at SS (``u_tracker.u_operand_select`` to adder lane 5's
            ``s1_small[0]``), hold +3.1 ps at FF and +18.4 ps at SS
clocks      clock slew 46.2 ps at TT; port skew 44.6 ps at SS, 41.0 ps at TT and
            39.3 ps at FF (``u_reset_core.reset_n_out`` each time)
electrical  pass at every corner; the worst pin slew is 319.6 ps at FF against 320 ps
            (``_63164_/A``) and 314.1 ps at SS
ir          1.157% on VDD (7.29 mV at the directory SRAM) and 1.181% on VSS
            (7.44 mV at the directory SRAM)
power       73.86 mW on the workload at SS
routing     no violation, no open, no short
drc, lvs    pass (DRC on 74 of 368 windows)
rebuilt     every committed view equals the one built
faults      pass
==========  ==========================================================================

Figures: cell area 7,841.8 um2, wire 506,067 um, 44,596 timed endpoints.

7. Own checks and hand-off
==========================

``make own-checks`` on the final database: 8 of 8 passed. Scan shift on
16 chains and 10,414 scan flops; the 4-state reset; ``rc_correlation``
with every layer within 10% (table below); ``wns_correlation`` +39.2 ps
at global route against +40.9 ps at sign-off (1.7 ps, limit 30 ps);
``stage_margins`` against +90, +35, +31 and +10 ps; SLVT share 4.7%; the
M7 reservation and the floorplan check. ``make handoff-check`` passed,
with every Liberty arc within 0.48 ps of the block at SS, TT and FF and
both mode SDC files read alone.

::

  layer    nets     R flow      R rcx   R err    C flow     C rcx   C err
  M2         50    0.03183    0.03083   -3.1%    0.1695    0.1721   +1.5%
  M3       1272    0.03241     0.0318   -1.9%    0.1593    0.1656   +4.0%
  M4        344    0.01863    0.01831   -1.7%    0.1681    0.1745   +3.8%
  M5        465    0.01896    0.01902   +0.3%    0.1842    0.2009   +9.0%
  M6        823    0.01189    0.01194   +0.4%    0.1839    0.1885   +2.5%
  M7        169    0.01252    0.01254   +0.2%    0.1767    0.1937   +9.6%

M5 and M7 capacitance read +9.0% and +9.6% (run 011: +5.5% and +7.0%),
within the limit but close to it.

``make hold-buffers``: 2,554 hold buffers, 2,538 at functional pins, 16
at scan SI pins, none at an SRAM input (run 011: 2,711). The placement's
density map is ``012_density.png`` (peak bin 108%), with read data at
10.9 um a net north and 16.3 um south.

8. Worst paths by class
=======================

``make path-classes`` read sign-off's layout, parasitics and resolved
SDC, one corner to a session. The ten worst setup endpoints at SS:

::

  setup func SS: worst 40.9 ps over 523 endpoints
     slack depth  wire  start unit                     end unit                       endpoint
      40.9    18    4%  u_tracker.u_operand_select     u_array.g_lane[5]              u_array.g_lane[5].u_lane.s1_small[0]$_DFF_P_/D
      43.2    18    6%  u_array.g_lane[0]              u_array.g_lane[0]              u_array.g_lane[0].u_lane.sum_out[30]$_SDFF_PP1_/D
      45.1    10   20%  u_multicast.u_replicator       u_multicast.u_egress           u_multicast.u_egress.select_data[89]$_DFFE_PP_/D
      46.0    17    4%  u_tracker.u_operand_select     u_array.g_lane[5]              u_array.g_lane[5].u_lane.s1_small[5]$_SDFF_PP0_/D
      48.0    18    1%  u_array.g_lane[4]              u_array.g_lane[4]              u_array.g_lane[4].u_lane.s2_shift[0]$_DFF_P_/D
      49.8    17    1%  u_array.g_lane[4]              u_array.g_lane[4]              u_array.g_lane[4].u_lane.s2_shift[2]$_DFF_P_/D
      52.0    15    2%  u_tracker                      u_array.g_lane[4]              u_array.g_lane[4].u_lane.s1_small[0]$_DFF_P_/D
      52.1    10   19%  u_multicast.u_replicator       u_multicast.u_egress           u_multicast.u_egress.select_data[81]$_DFFE_PP_/D
      52.1    18    1%  u_array.g_lane[4]              u_array.g_lane[4]              u_array.g_lane[4].u_lane.s2_shift[3]$_DFF_P_/D
      52.3    17    4%  u_tracker.u_operand_select     u_array.g_lane[5]              u_array.g_lane[5].u_lane.s1_small[3]$_SDFF_PP0_/D

The ten worst hold endpoints at FF (the shift mode reads the same ten):

::

  hold func FF: worst 3.1 ps over 518 endpoints
     slack depth  wire  start unit                     end unit                       endpoint
       3.1     3    1%  u_tracker                      u_tracker                      u_tracker.a3_addend[69]$_DFF_P_/D
       3.6     6    2%  port s_axis_tdata              u_ingress                      u_ingress.port_data[32]$_DFF_P_/D
       3.6     6    2%  port s_axis_tdata              u_ingress                      u_ingress.port_data[27]$_DFF_P_/D
       3.8     6    1%  port s_axis_tdata              u_ingress                      u_ingress.port_data[24]$_DFF_P_/D
       3.8     6    2%  port s_axis_tdata              u_ingress                      u_ingress.port_data[19]$_DFF_P_/D
       3.8     6    2%  port s_axis_tdata              u_ingress                      u_ingress.port_data[62]$_DFF_P_/D
       4.0     6    2%  port s_axis_tdata              u_ingress                      u_ingress.port_data[7]$_DFF_P_/D
       4.2     6    2%  port s_axis_tdata              u_ingress                      u_ingress.port_data[15]$_DFF_P_/D
       4.2     6    2%  port s_axis_tdata              u_ingress                      u_ingress.port_data[5]$_DFF_P_/D
       4.3     6    2%  port s_axis_tdata              u_ingress                      u_ingress.port_data[61]$_DFF_P_/D

What limits each class:

- Adder stages 1 and 2 (``s1_small``, ``s2_shift``, ``sum_out``; depth 15
  to 18, 1 to 6% wire): the FP32 alignment and normalisation logic
  itself, from the operand select and the lane's own stage registers.
- Replicator to egress select (+45.1 ps, depth 10, 19 to 20% wire): the
  select fan-out across the row buffer.
- Hold: one tracker addend register at +3.1 ps and the ingress port
  registers at +3.6 ps and up, behind ``s_axis_tdata`` with an input
  delay of 0 ps at the minimum; the ECO repairs only negative slack, and
  the rounds after the first found none, so these stay under the 5 ps
  that a repair would leave.

9. Not run or left open
=======================

- Port skew passes by 5.4 ps only; the cause, a branch net of twelve
  leaves with 92.6 ps of slew, is a tree-stage matter (section 5).
- The worst pin slew at FF is 319.6 ps against 320 ps, within the limit
  by 0.4 ps; the ECO repairs slew only on a pin over the limit.
- M5 and M7 capacitance correlate within 9.0% and 9.6% against 10%.
- ``make signoff`` was not run as one command at eb979e6; its steps were
  run one by one on the clone at that commit (introduction).
