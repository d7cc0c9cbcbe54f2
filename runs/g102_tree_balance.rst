.. ==================================================================
.. g102_tree_balance.rst : 1.1 GHz grade with its clock tree balanced
.. ==================================================================

=======================================================================
Run g102: speed grade ``agg_1g1``, clock tree balanced between branches
=======================================================================

Run g102 is the second build of the 1.1 GHz grade (flow variant
``g1100``, ``clk`` at 0.909 ns). It differs from run g101 only in the
clock tree stage, which the grade now builds with a step of its own
(``flow/g1100/cts_balance.tcl``) before the block's. ``make flow-grt
FLOW_VARIANT=g1100 NUM_CORES=4`` ran in an empty build folder at commit
1b935f5 from 07:08 to 08:16 UTC on 2026-12-27, beside run 014. Placement
ended at 07:37, the tree stage at 08:03 (25.8 minutes) and global route at
08:15. The synthesis, floorplan and placement inputs equal g101's, and
the placement databases came out equal as well (``3_4_place_resized``
ddbb9698fa6264559761, ``3_5_place_dp`` 9434efa6e08d7665db20, as in
g101), so the tree stage meets the same placement in both runs.

.. image:: g102_placed.png
   :width: 50%

The picture is the placed design (``make flow-image FLOW_VARIANT=g1100
NUM_CORES=4``). It is the same file as ``g101_placed.png``, since the
placement is the same.

1. Cause
========

Run g101's tree was built with the block's settings, the same as run
013's: leaf clusters of 20 um (the tree builder chose a size of 30),
``BUFx12`` only, a register trunk of depth 4 to 5 and the 57 clock gates
as sinks of a separate gate trunk, clustered by four within 168 um. The
tree builder then balances the two trunks with delay buffers (51 in g101,
45 in run 013). Seven of them in g101 (178 ps at SS) and nine in run 013
stand in series between the tap buffer and the register trunk's root. The
structure is alike; what differs is where each gated group ends. The mean
arrivals at SS of some groups on each ``4_1_cts.odb`` (placement
parasitics, propagated clocks) are listed below.

=================================================  ======  ============  ============
Registers behind                                   Count   Run 013 (ps)  g101 (ps)
=================================================  ======  ============  ============
the register trunk (no gate)                        1,988  522.3         534.4
row buffer word gates (27)                          3,429  474 to 522    436 to 485
tracker gates (9)                                   1,408  478 to 522    506 to 546
``u_array.u_gate_stage2``                             368  494.2         562.5
``u_array.u_gate_stage1``                             504  517.9         529.4
``g_bank[1].u_bank_port.g_half[1]``                   136  494.3         537.2
all registers                                      10,408  502.2         498.4
=================================================  ======  ============  ============

The placements differ little. g101 was placed against the 0.909 ns SDC
and its repair swapped 825 thresholds, sized 138 cells up and added 35
buffers and 14 clones, yet against run 013's placement its registers
moved 3.3 um at the median (10.7 um at the 90th percentile) and its 57
clock gates 2.2 um at the median, 32.6 um at most (bank 1's capture
gate). The tree builder's clustering and balancing turned these moves
into group means that differ by up to 68 ps (stage 2).

The block's gate delays added to this rather than correcting it. Asked
for 24 and 23 ps, they moved stage 1 by 12.3 ps (two buffers; run 013
35.3 ps) and stage 2 by 27.2 ps (three buffers), which put stage 2's
registers 64 ps after the mean. Their launch into the lanes' last stage
(``sum_out``) then read -91.9 ps of setup before the tree stage's repair
(run 013: +13.3 ps at 1.0 ns).

The SRAM leaves move the tree again after it is balanced. Each SRAM is
hung from a buffer beside its clock pin, so the wire to it, up to 150 um,
loads whichever tree net it taps, often one near the root. On g101's
placement, with most groups first brought within 10 ps of the mean, the
block's SRAM step moved the register trunk 72 ps later and the gated
groups by 0 to 50 ps. The same shifts explain the SRAM leads: the stage report
of g101 gives bank 0's SRAMs 38.6 and 29.3 ps ahead of the feeder chosen
when each was hung, but over all their feeders at the end of the stage
they lead by only 10.0 and 4.7 ps at FF, and 112 hold buffers went on
the cones into bank 0's write data.

2. Changes
==========

The grade's tree settings and step are listed below. The 1.0 GHz block's
scripts and settings are unchanged; the grade's step sources the block's
``cts_post.tcl`` at its end.

==============================  ==================================================================
File                            Change
==============================  ==================================================================
``flow/g1100/config_back.mk``   ``POST_CTS_TCL`` is the grade's step; balance tolerance 8 ps,
                                branch slew target 50 ps at SS; no gate delays on the array
``flow/g1100/cts_balance.tcl``  leaf repair; branch nets over 50 ps: tree buffers sized to
                                ``BUFx16f``, a buffer beside each clock gate that drives its
                                subtree's wire, a buffer halfway along a single-load wire;
                                every gated group and the register trunk brought within 8 ps of
                                the block mean at SS (delay buffers before early gates, late
                                gates moved up the tree, trunk delay buffers out or in); SRAMs
                                hung from a buffer beside the tap's driver, with their leads
                                checked again over every feeder once all hang
``flow/flow.mk``,               synthesis, floorplan and placement read only
``flow/back.mk``                ``flow/g1100/config.mk``; the tree stage also reads the grade's
                                step; the base variant's input lists are unchanged
==============================  ==================================================================

3. Stages
=========

Setup and hold are the flow's own figures in ps at 0.909 ns, from the
stage reports (``3_detailed_place.rpt``, ``4_cts_agg.rpt`` and
``5_1_grt_agg.rpt``). Hold buffers are the ``hold*`` instances in the
stage's database.

=============  ========  =======  ========  =======  ============  ============
Stage          g102      g102     g101      g101     Hold buffers  Hold buffers
               setup SS  hold FF  setup SS  hold FF  g102          g101
=============  ========  =======  ========  =======  ============  ============
placement      +70.8     \-       +70.8     \-       \-            \-
clock tree     +36.6     +5.0     +36.8     +3.1     935           3,618
global route   +38.0     +5.0     +38.3     +5.0     1,296         3,828
=============  ========  =======  ========  =======  ============  ============

Run 013 (1.0 GHz) had 1,565 hold buffers at the tree and 1,835 in its
global route database. Before the tree stage's repair, setup read +4.9 ps
(50 endpoints under the 38 ps margin), where g101 read -91.9 ps (182
endpoints). The global route's overflow is 0 in the router's final table,
and the SLVT share is 6.2% at the tree and 6.3% at global route (g101:
6.3% and 6.4%). The tree stage took 25.8 minutes, against 18.7 minutes in
g101. The grade's step reported:

::

  Clock branches: 100 nets over 50 ps before; 46 drivers sized, 54 buffers inserted; 31 nets over (worst 108.6) after
  Clock balance: target 454.5 ps at slow, 58 groups, 35 delay buffers at gates, 32 levels climbed, register trunk 1 buffers out 0 in; worst group -22.3 ps (g_bank\[1\].u_bank_port.g_half\[1\].u_buffer_gate.u_icg)
  SRAM clock: g_bank\[0\].u_bank_port.u_sram_hi.u_macro on delaynet_48_clk, 8 levels above the feeder's leaf, 0 delay buffers, lead 39.7 ps at fast

4. Clock arrivals
=================

The register arrivals of ``clk`` over the 10,408 registers are given
below in ps, at the end of the tree stage on placement parasitics and at
global route on its own parasitics, as the midpoint of early and late
arrival with propagated clocks.

========  ============  ======  =====  ======  =====  ======
Run       Stage         Corner  Min    Mean    Max    Spread
========  ============  ======  =====  ======  =====  ======
g102      clock tree    SS      435.0  456.4   515.6   80.5
g102      clock tree    FF      263.9  278.2   324.8   60.9
g102      global route  SS      436.2  464.0   527.8   91.6
g101      clock tree    SS      429.3  498.4   598.8  169.5
g101      global route  SS      413.3  488.5   629.3  216.0
013       clock tree    SS      449.9  502.2   554.0  104.1
013       global route  SS      452.1  506.2   557.6  105.5
========  ============  ======  =====  ======  =====  ======

The grade's insertion at the tree is therefore 456.4 ps at SS and
278.2 ps at FF, 42 and 20 ps less than g101's. Each unit's mean arrival
at the end of the tree is given below as its offset from the block mean
in ps, SS / FF. The lanes are the eight ``u_array.g_lane[*]`` together,
and the array gates are the 42 registers of ``u_array`` outside the
lanes.

==================  =========  ===============  ===============  ===============
Unit                Registers  Run 013          g101             g102
==================  =========  ===============  ===============  ===============
row buffer              3,803   -2.4 /  -4.6    -34.1 / -22.7     -1.8 /  -1.0
tracker                 1,496   +0.3 /  -1.1    +30.7 / +21.2     +0.0 /  -1.5
lanes                   1,128   -0.7 /  +1.1    +30.4 / +23.2     +5.6 /  +3.5
array gates                42  +31.6 / +26.4    +47.5 / +29.9    +13.1 /  +9.8
bank 0                    532  -17.4 /  -9.2    -26.9 / -15.9     -5.0 /  -1.0
bank 1                    532   +7.1 /  +2.9    -12.6 /  -4.1     -4.3 /  -2.3
bank 2                    532   -7.9 /  -6.3    +10.1 /  +0.9     -6.5 /  -4.0
bank 3                    532  -32.4 / -18.9     -1.0 /  +1.6    +10.4 / +11.2
ingress                   513  +13.9 / +16.2    +29.5 / +18.1     +0.2 /  -0.3
egress                    432  +17.6 / +18.3    +35.5 / +20.3     -0.7 /  -1.4
replicator                149  +23.6 / +21.2    +43.9 / +23.4     +6.6 /  +2.0
directory                 558  +22.7 / +19.5    +37.1 / +20.4     +2.9 /  +0.2
configuration             119  +29.0 / +23.6    +38.8 / +22.9     +3.7 /  +0.8
reset synchronizer          2  +35.4 / +31.6    +55.7 / +39.1    +22.3 / +19.6
==================  =========  ===============  ===============  ===============

At global route the offsets of g102 move by at most 4.3 ps (lanes +7.9 /
+5.5, bank 3 +6.3 / +6.9, reset synchronizer +24.0 / +21.9). Every unit
of the table but the array gates and the reset synchronizer is within
10.4 ps of the mean at SS, and of the single lanes, lanes 0 and 7 lie at
+13.6 and +11.2 ps. The balancing itself stopped short of its tolerance:
23 of the 58 groups
were left between 8 and 22 ps from the target, because a group 9 to
16 ps off took one delay buffer or one level (about 20 ps) and crossed
to the other side, and was moved back on the next round. The worst
groups at the end of the tree are bank 3's capture gate (+22.6 ps) and
bank 1's upper buffer gate (-13.9 ps).

5. SRAM leads
=============

The lead of each SRAM's clock over the earliest register that feeds any
of its inputs is given below in ps at FF, measured over every feeder at
the end of the tree (placement parasitics) and at global route.

==========================  ========  ========  ========  =============
SRAM                        Run 013   g101      g102      g102
                            tree      tree      tree      global route
==========================  ========  ========  ========  =============
bank 0 upper                18.4      10.0      39.6      18.6
bank 0 lower                26.5       4.7      38.4      47.6
bank 1 upper                37.8      37.5      48.4      27.8
bank 1 lower                33.3      26.5      31.4      37.6
bank 2 upper                28.4      37.3      33.6      33.8
bank 2 lower                31.2      40.2      38.8      57.6
bank 3 upper                41.0      39.1      38.5      69.1
bank 3 lower                35.0      33.7      34.0      31.0
directory                   30.5      28.3      27.7      25.3
bitmap                      38.3      35.4      33.8      29.5
==========================  ========  ========  ========  =============

No hold buffer of g102 lies on a cone that ends at an SRAM input, at the
tree or at global route (g101: 112 at the tree and 139 at global route,
all but one on bank 0's write data). The SRAMs now hang high in the
tree (up to nine levels above the feeder's
leaf) and their buffer drives the wire to the SRAM, which global route
lengthens or shortens: the leads moved by -21 to +31 ps from the tree to
global route. Bank 0's upper SRAM is then 18.6 ps ahead, while bank 2's
lower and bank 3's upper SRAM lead by 57.6 and 69.1 ps, which puts hold
buffers on those banks' read data registers (below). At SS the leads
are 36 to 152 ps at global route, and the paths into the SRAMs still
pass above +38 ps.

6. Hold buffers by unit
=======================

Each hold buffer was traced forward through buffers to the register or
SRAM it serves, and through logic to the first endpoint it reaches. The
counts are below.

=========================================  =======  =======  ======  ========
Unit fed                                   Run 013  g101     g102    g102
                                           tree     tree     tree    global
                                                                     route
=========================================  =======  =======  ======  ========
``u_tracker`` (with the operand select)    599      2,008    247     312
``u_ingress`` (port paths)                 790      816      543     552
``g_bank[3].u_bank_port``                  \-       1        116     244
``g_bank[2].u_bank_port``                  4        2        3       131
``u_multicast.u_egress``                   66       461      \-      \-
``u_array.g_lane[*]``                      63       175      10      27
``g_bank[*].u_bank_port`` (SRAM data)      \-       112      \-      \-
others                                     43       43       16      30
total                                      1,565    3,618    935     1,296
=========================================  =======  =======  ======  ========

The tracker and egress buffers of g101 followed the skew between units
and are gone with it. Every buffer of banks 2 and 3 at global route but
three sits on the read data registers (``read_data``, 244 in bank 3 and
128 in bank 2), which capture the SRAM outputs behind the capture gate.
Bank 3's capture gate was left 22.6 ps late by the balancing, and the
two SRAMs' clocks moved earlier at global route.

7. Branch slew
==============

The grade's step found 100 branch nets over 50 ps at SS and left 31,
worst 108.6 ps. Over 60 ps there are 13 at the tree and 14 at global
route, against 72 and 71 in g101 and 71 in run 013. What is left are
buffer-driven nets of several loads, which were sized up but not split:
the register trunk's third level (``clknet_3_*_0_clk_trunk*_regs``, 4 to
12 loads over), the array stage nets and some row buffer word subtrees.
A trial on g101's placement that split such nets with a buffer for the
far loads added a stage to those loads alone, and spread the units on
the register trunk from 14 ps before to 40 ps after the mean (egress,
replicator), so it was not kept.

8. Reset-gated outputs
======================

The outputs timed at SS by the flow at global route, against the
reference register that ``at_mean_arrival`` chooses, are below. Run 013
was timed at 1.0 ns, where the egress budget is 470 ps.

===================================================  =========  ======  =======
Figure (ps, SS)                                      Run 013    g101    g102
===================================================  =========  ======  =======
``m_axis_tvalid`` after the reference, global route  414.3      331.0   310.1
egress budget (period - 500 - 30)                    470.0      379.0   379.0
reset synchronizer flops from the mean, tree         +35.4      +55.6   +22.4
reset synchronizer flops from the mean, global rt.   +37.2      +53.2   +23.9
worst port register from the mean, global route      +37.8      +101.8  +23.9
===================================================  =========  ======  =======

The flow's own figure for ``m_axis_tvalid`` is thus inside the budget by
68.9 ps at global route, and the worst port register is 23.9 ps after the
mean against the 45.5 ps limit, from the tree alone. The reset flop
stays on the south edge. The 402 ps of plan section 9.3.2 is the
hand-off view's figure on a routed block, which this run does not
reach, so the egress budget is not judged here.

A copy of the flop near the egress edge was not built. Sign-off's
equivalence check accepts cloned registers, and the project's floorplan
and scan checks take any flop named under ``u_reset_core`` as a
synchronizer flop. The crossing check, however, requires every stage of a
synchronizer but the last to feed the next flop and nothing else, and a
copy of ``reset_n_out`` would give ``metastable`` two loads. A second
whole synchronizer would satisfy that rule, but it can release a cycle
apart from the first, so ``m_axis_tvalid`` and the egress logic would no
longer leave reset together. Either form is a change of the reset
structure for review, not a placement step, and the tree already brings
the flop to 22.4 ps after the mean.

9. Not run or left open
=======================

- Detailed route, the ECO and sign-off were not run, so the egress
  budget on a routed block, the port skew at sign-off and hold at SRAM
  inputs after routing are not known.
- The balancing loop leaves groups between 8 and 22 ps off, as above. A
  delay cell of about half the step, or a tolerance of half a buffer,
  would end the alternation.
- The SRAM leads move by up to 31 ps from the tree to global route, and
  the early ones cost 372 hold buffers on the read data registers of
  banks 2 and 3.
- 31 branch nets stay over 50 ps, 13 over 60 ps.
- The reset synchronizer's flops are 22.4 ps after the mean, just over
  the 20 ps that plan section 9.3.2 asks.
- During the tree stage, ``make flow-image`` was started in the same
  build with ``NUM_CORES=1``. The thread count is part of every stage's
  settings, so it ran synthesis again and began the floorplan before it
  was stopped. The synthesis databases it wrote (``1_synth_unscanned.odb``,
  ``1_synth.odb``, ``1_2_yosys.v``) equal g101's byte for byte, no
  floorplan or placement database was written, and the stamps were made
  again with the run's settings. The synthesis logs, ``2_0_*.log``,
  ``2_1_floorplan.log`` and ``2_floorplan_final.rpt`` of this build are
  from that second pass.
