.. ==================================================================
.. 013_egress_select.rst : run 013's egress select path after routing
.. ==================================================================

====================================================================
Run 013: the replicator-to-egress select, global route against route
====================================================================

Each of the three ``issue_entry`` registers of the replicator enables one
entry of the egress word select, about 665 ``OA33x2`` cells over the 128
bits and nine words, and about 27 cells of the issue control. Run 013 was
signed off with its worst setup slack, +14.9 ps at SS, on two endpoints of
this class, and global route read 23.6 ps more than sign-off against the
specification's limit of 30 ps. At 0.909 ns the class sets the grade's
margin and correlation. This record measures where run 013 lost the
slack, on its own databases, and gives the grade's fix. Unless a figure is
marked 0.909 ns, it is timed at 1.0 ns in mode ``func`` at SS with the
grade budget's SDC (``scripts/grade_budget/agg_1g1.sdc``, ``CLK_PERIOD``
1000), which gives run 013's own stage figures (+38.5 ps at global route,
+14.8 ps routed, +14.9 ps at sign-off).

The databases are run 013's: ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing`` (global route), ``base/6_final.odb`` with the flow's
OpenRCX extraction ``6_final.spef`` (routed, before the ECO), and
``base_eco/6_final.odb`` with sign-off's ``SS.spef`` (sign-off). Run 012's
databases were read the same way as a second sample.

1. Worst endpoints
==================

The two endpoints at +14.9 ps reach it for different reasons, as the
table shows.

============================  ======  ======  ========  =====================================
Endpoint                      Global  Routed  Sign-off  Loss
                              route
============================  ======  ======  ========  =====================================
``select_data[63]``           +52.9   +14.8   +14.9     38.1 ps in detailed route
``select_data[28]``           +113.1  +109.4  +14.9     94.5 ps to the first ECO round's hold
                                                        buffer ``hold21119`` (``HB4xp67``,
                                                        105.5 ps at SS), one of 47 for 30
                                                        endpoints under its 5 ps margin
============================  ======  ======  ========  =====================================

The hold buffer on ``select_data[28]`` sits between ``_52100_`` and
``_52101_``, the last two gates before the register, which every path
into it passes, and the ECO may spend setup down to its 10 ps margin.
It has nothing to do with routing and is not treated further here. The
path to ``select_data[63]`` is the class's routing loss. It runs from ``issue_entry[1]`` through six repeaters
(``place17608``, ``place17607``, ``place17603``, ``place17602``,
``place17600``, ``place17599``, five ``BUFx5`` and one ``BUFx2``) to the
select cell ``_51444_`` and four gates into the register.

::

  Startpoint: u_multicast.u_replicator.issue_entry[1]$_DFFE_PP_
  Endpoint: u_multicast.u_egress.select_data[63]$_DFFE_PP_
       48   44.4  126.6   90.6 1154.7 ^ place17599/Y (BUFx5_ASAP7_75t_L)
        1    0.8   20.5  128.7 1283.4 ^ _51444_/Y (OA33x2_ASAP7_75t_R)
                              14.8   slack (MET)

2. The path, net by net
=======================

The launch clock arrives 22.9 ps earlier on the routed block and the
capture clock 22.8 ps earlier, with 1.3 ps less pessimism removal and
0.5 ps more setup time, so the clocks cost 1.7 ps. The data path from the
launch clock pin grew by 36.4 ps (877.2 to 913.6 ps). The table below
gives each net of the repeater chain, with its length by layer in um.

===========  ==================  =====  ==============================  ==============================  =========
Net          Driver              Loads  Global route                    Routed                          Vias
===========  ==================  =====  ==============================  ==============================  =========
``_01688_``  ``issue_entry[1]``  4      65.0: M2 1.7, M3 1.7, M4 7.4,   61.1: M2 1.8, M3 1.9, M4 5.9,   17 / 29
                                        M5 26.2, M6 27.9                M5 25.1, M6 26.4
net17607     place17608          9      39.9: M2 13.7, M3 16.5, M4 9.7  31.6: M2 8.5, M3 13.1, M4 10.0  24 / 45
net17606     place17607          9      104.3: M2 8.0, M3 52.4,         96.1: M2 5.6, M3 46.6,          33 / 66
                                        M4 20.0, M6 23.9                M4 19.2, M5 1.0, M6 23.6
net17602     place17603          38     149.3: M2 34.2, M3 72.4,        125.5: M2 22.1, M3 60.3,        93 / 168
                                        M4 25.1, M6 17.7                M4 25.2, M5 0.4, M6 17.6
net17601     place17602          5      94.6: M2 3.4, M3 34.2,          88.6: M2 2.9, M3 31.0,          22 / 39
             (``BUFx2``)                M4 8.0, M5 49.0                 M4 6.8, M5 48.0
net17599     place17600          39     113.4: M2 38.2, M3 69.5,        91.3: M2 14.6, M3 45.6,         88 / 198
                                        M4 5.7                          M4 22.5, M5 8.5
net17598     place17599          48     143.6: M2 39.9, M3 82.7,        111.4: M2 18.5, M3 57.0,        113 / 245
                                        M4 21.1                         M4 31.6, M5 4.2
===========  ==================  =====  ==============================  ==============================  =========

The electrical figures of the same nets follow, global route first. Path R
is the resistance from the driver to the path's load, read from the
parasitics of each stage (the global route's written with
``estimate_parasitics -global_routing -spef_file``). The last column is
the slack that the routed block regains at ``select_data[63]`` when that
one net is given its global-route parasitics again (``read_spef`` of the
net alone over the routed extraction).

===========  ===========  ===========  =============  ===========  =============  ========
Net          Wire C (fF)  Path R       Slew at load   Wire delay   Total wire     Regained
                          (ohm)        (ps)           (ps)         length (um)    (ps)
===========  ===========  ===========  =============  ===========  =============  ========
``_01688_``  11.6 / 11.1  1146 / 1330  161.3 / 156.6  8.2 / 9.3    65.0 / 61.1    -1.7
net17607     5.8 / 5.6    832 / 1151   42.1 / 44.9    5.2 / 7.4    39.9 / 31.6    +2.6
net17606     16.2 / 15.7  714 / 796    66.3 / 66.2    9.3 / 10.0   104.3 / 96.1   0.0
net17602     21.3 / 19.4  1289 / 1848  126.0 / 131.7  18.6 / 25.6  149.3 / 125.5  +5.0
net17601     16.3 / 16.5  1198 / 1263  134.5 / 137.8  17.1 / 18.8  94.6 / 88.6    +1.7
net17599     14.8 / 17.6  703 / 1133   99.5 / 117.2   12.2 / 21.0  113.4 / 91.3   +12.2
net17598     18.9 / 21.5  1693 / 2781  146.2 / 196.9  31.3 / 55.0  143.6 / 111.4  +26.5
all seven                                                                         +46.0
===========  ===========  ===========  =============  ===========  =============  ========

With all seven nets on their global-route parasitics the routed block
reads +60.8 ps at ``select_data[63]``. The rest of the path and the clocks
give back 7.9 ps, so the seven nets account for the loss, and three of
them for almost all of it: the nets of 38 to 48 loads (net17598,
net17599 and net17602) give 43.7 ps.

3. Causes
=========

The causes that were examined are listed below with their share of the
38.1 ps at ``select_data[63]``. Each net's share is the slack it regains
alone, so the shares add to 38.4 ps.

==============================  =========  ==================================================
Cause                           Share      Evidence
==============================  =========  ==================================================
order in which the detailed     43.7 ps    on the nets of 38 to 48 loads the routed path from
route connects the loads                   driver to load has 43 to 64% more resistance than
(high-fanout repeater nets)                global route's tree, while the net's total length
                                           is 16 to 22% shorter, and the slew at the select
                                           cell reaches 196.9 ps against 146.2 ps
the other four nets             2.6 ps     path resistance 5 to 38% more, with 4 to 9 loads
clocks and setup time           1.7 ps     both clocks 22.8 to 22.9 ps earlier
rest of the data path           -9.6 ps    the cells and nets outside the chain, by
                                           difference
M7 reservation                  0          no net of the chain, nor of the select fan-out,
                                           has any M7 in global route or routed
layers below those planned      0          the routed nets use less M2 than planned (18.5
                                           against 39.9 um on net17598) and more M4 and M5;
                                           M2 and M3 resistance correlate within 3.2%
pin access and vias             0          vias double over the net (113 to 245 on net17598),
                                           but the driver-to-load path of net17598 has 11
                                           vias against 14, 178 against 241 ohm
==============================  =========  ==================================================

The repeater chain is the reason these nets are long at all. From
``issue_entry[1]`` (131.5, 144.5) to ``_51444_`` (110.5, 89.1) is 76 um,
but the six repeaters run 229 um of Manhattan hops: ``place17602`` sits
0.5 um from ``_51444_``, and the signal then goes 46 um south to
``place17600`` and 28 um back north through ``place17599``. The chain
costs the same in every stage's estimate, so it is not a correlation
error, but it puts three nets of 38 to 48 loads on M2 and M3 in series,
and their routing error adds up along the path.

4. The class and run 012
========================

The table gives the same comparison for every net of the select fan-out
(the nets from the three ``issue_entry`` registers through repeaters) and
for every ``select_data`` endpoint, in runs 013 and 012. Ratios are
routed over global route and medians over the nets of 20 loads or more.

==================================================  ==============  ==============
Figure                                              Run 013         Run 012
==================================================  ==============  ==============
nets (20 loads or more)                             59 (46)         57 (48)
length, global route / routed (um)                  6,560 / 5,159   6,310 / 4,957
vias, global route / routed                         4,922 / 10,209  4,789 / 10,194
M7 length, global route / routed (um)               0 / 0           0 / 0
far-load path resistance, median ratio              1.45            1.44
far-load Elmore delay, median ratio                 1.19            1.19
wire capacitance, median ratio                      1.09            1.10
highest routed slew at a load (ps)                  238.2           309.3
class worst, global route / routed (ps)             +48.5 / +14.8   +57.2 / +52.1
endpoint loss, median / worst (ps)                  7.8 / 38.8      11.7 / 72.8
endpoints losing more than 20 ps                    21              35
==================================================  ==============  ==============

The mechanism is the same in both runs and on every large net of the
class. In run 012 it lost up to 72.8 ps on single endpoints, but not on
the class's worst, which is why that run lost nothing overall.

5. Fix for the grade
====================

The grade rebuilds the select repeaters before global routing
(``flow/g1100/select_tree.tcl``, sourced by ``flow/g1100/grt_pre.tcl``
after the block's ``grt_pre.tcl``). For each ``issue_entry`` register the
``OA33`` select loads are taken off the placement's chain, every chain
repeater left without a load is removed, and a tree of three levels is
built: a ``BUFx12`` beside the register, four ``BUFx12`` at the centres of
four groups of about 165 loads, and in each group four ``BUFx8`` at the
centres of leaves of about 42 loads. Groups and leaves are cut at the
median of the wider side of their loads. The control loads keep the
repeaters that reach them, which sit one or two levels from the register,
because the ``word_ready`` to ``issue_valid`` cone through them ends at
the select register's enable. The new repeaters are legalised with
``detailed_placement``. The script stops when it does not find three
``issue_entry`` outputs or 1,500 select loads. The first check failed
once during this work, because the database escapes the brackets of the
register names.

The fix was applied to a copy of run 013's ``4_1_cts.odb`` at 0.909 ns,
and both the copy and an unchanged copy were routed by ``global_route``
with the block's ``grt_pre.tcl`` and arguments, after ``pin_access``, and
then timed on ``estimate_parasitics -global_routing``. Neither had the
flow's repair after global route (``grt_post.tcl``), so every figure below
is an estimate before repair. Two sessions of the script from the same
database placed the same repeaters on the same sites and gave the same
figures for every endpoint of the class. Two earlier sessions, whose cut
broke ties by object handle instead of pin name, gave -17.3 and -11.6 ps
for the class worst.

==========================================  ==============  ==============
Figure at 0.909 ns, global route estimate   Chain (run 013  Select tree
                                            as built)
==========================================  ==============  ==============
class worst (ps)                            -41.3           -9.5
failing endpoints of the class              37              8
``select_data[63]`` (ps)                    -36.6           +82.9
``select_data[28]`` (ps)                    +21.9           +33.1
endpoint gain, median / largest (ps)        \-              20.0 / 119.5
repeaters on the select fan-out             56              63 new, 25 kept
whole design, worst (ps)                    -81.4           -82.7
total wire length (um)                      603,390         606,124
overflow                                    0               0
==========================================  ==============  ==============

The nets of the new tree are listed below against the chain's nets of 20
loads or more, from the same estimates.

=================================  =====  ======  ================  =============  ==========
Nets                               Count  Loads   Far-load path R   Elmore (ps),   Slew (ps),
                                                  (ohm), median     median / max   worst
=================================  =====  ======  ================  =============  ==========
chain, 20 loads or more               46      41  1438              23.6 / 54.1    193.5
new leaves (``BUFx8``)                48      41  958               8.4 / 20.3     91.9
new groups (``BUFx12``)               12       4  747               3.1 / 6.9      38.1
new roots (``BUFx12``)                 3       4  2787              28.8 / 35.0    106.2
=================================  =====  ======  ================  =============  ==========

The select word paths leave the critical list. The path through the
select cell ``_51444_`` into ``select_data[63]`` now passes three
repeaters instead of six and reaches the select cell 300.0 ps after the
launch clock pin, against 635.0 ps in run 013's global route, and it has
+308.5 ps at 0.909 ns. The routing error shrinks with the nets: the
leaves still carry about 41 loads, but their path resistance and Elmore
delay are a third to two thirds of the chain's, and every select load has
181.5 ps of slack or more.

The class's worst endpoints are then on the issue control cones, which
the tree leaves as they were. The worst path at 0.909 ns runs from
``issue_entry[1]`` through ``place17608``, the ``head_written``
multiplexer ``_49668_``, ``word_ready`` and ``issue_valid`` (``_49680_``)
and the enable repeaters ``place15939``, ``place15936`` and
``place15935`` (15, 11 and 16 loads) into ``select_data[94]``, with the
hold buffer ``hold19824`` before the register.

::

  Startpoint: u_multicast.u_replicator.issue_entry[1]$_DFFE_PP_
  Endpoint: u_multicast.u_egress.select_data[94]$_DFFE_PP_
       4   11.7  187.0   93.2 1101.6 ^ _49680_/Y (AOI21x1_ASAP7_75t_R)
      15   22.4   68.2   79.6 1181.2 ^ place15939/Y (BUFx5_ASAP7_75t_L)
      11   21.9   66.7   65.2 1246.4 ^ place15936/Y (BUFx5_ASAP7_75t_L)
      16   18.9   83.9   77.6 1324.0 ^ place15935/Y (BUFx3_ASAP7_75t_L)
                              -9.5   slack (VIOLATED)

In run 013 the worst path into ``select_data[94]`` ran through another
control cone (the ``OR2`` ``_49759_`` and the repeaters ``place17308``
and ``place17307`` of 9 and 16 loads) and lost 11.6 ps after global
route, of which the 16-load net gave 10.6 ps of wire delay (27.3 to
37.9 ps).

6. Integration
==============

The grade takes the hook with the lines below in
``flow/g1100/config_back.mk``, after its ``include`` of the block's
``config_back.mk`` (a later assignment replaces the block's hook).

::

  # Global route set-up with the egress select repeater tree rebuilt
  export PRE_GLOBAL_ROUTE_TCL = $(G1100_ROOT)/flow/g1100/grt_pre.tcl

So that a change of either script makes the grade's global route again,
the global route's inputs take them too. In ``flow/flow.mk`` the line
below goes inside the ``g1100`` block, after ``GRADE_INPUTS``, and in
``flow/back.mk`` ``GRT_INPUTS`` gains ``$(GRADE_GRT_INPUTS)`` after
``$(FLOW_STAMPS)/cts``. The variable is empty outside the grade, so the
block's input list keeps its files and order.

::

  GRADE_GRT_INPUTS  = $(AGG_ROOT)/flow/g1100/grt_pre.tcl $(AGG_ROOT)/flow/g1100/select_tree.tcl

7. Not run or left open
=======================

- No detailed route was run with the select tree. Its routed loss, and so
  the grade's correlation on this class, are not measured. The figures of
  section 5 are global route estimates before the flow's repair.
- Hold at FF was read only on the global route estimate. From the
  ``issue_entry`` registers into ``select_data`` it is +120.7 ps with the
  tree, against +117.7 ps in run 013's global route, although the select
  paths are about 335 ps faster at SS. Hold at every endpoint after the
  flow's repairs must be read in the grade's first run with the hook.
- The issue control cones now limit the class at 0.909 ns. Their
  repeaters drive 9 to 27 loads, one of them lost 10.6 ps after routing in
  run 013 in the same way, and the tree does not change them.
- A double-width rule on the chain's nets, which would halve their
  resistance without removing the chain, was not evaluated.
- The hold buffer that the ECO put on ``select_data[28]`` (section 1) is
  a question for the grade's ECO margins, not for routing.
- Run 012 was only measured. The fix was not applied to its databases.
- The sessions that measured sections 1 to 5 (timing by net, the swaps
  of one net's parasitics, path resistance and Elmore delay from the
  parasitics files, the two global routes) were scratch sessions on
  copies and are not kept in the repository.
