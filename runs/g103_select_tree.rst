.. ==================================================================
.. g103_select_tree.rst : 1.1 GHz grade with the egress select tree
.. ==================================================================

==========================================================================
Run g103: speed grade ``agg_1g1``, egress select tree before global route
==========================================================================

Run g103 is the third build of the 1.1 GHz grade (flow variant ``g1100``,
``clk`` at 0.909 ns). It keeps run g102's balanced clock tree and adds one
step before global route: the repeater chains from the three
``issue_entry`` registers of the replicator to the egress word select are
rebuilt as a tree (``flow/g1100/select_tree.tcl``, sourced by
``flow/g1100/grt_pre.tcl``). ``make flow-grt FLOW_VARIANT=g1100
NUM_CORES=4`` ran at commit 67371ca from 08:23 to 09:01 UTC on 2026-12-27,
in a copy of g102's build. Synthesis, floorplan and placement read
"inputs unchanged" and kept g102's databases. The tree stage ran again,
because a comment in ``flow/g1100/cts_balance.tcl`` had changed since
g102 (771db3a), and it wrote the same ``4_1_cts.odb`` as g102
(4a2b15d605d685313527). Global route therefore starts from the same tree
in both runs, and every difference below comes from the select step and
the global route that follows it.

1. Change
=========

Run 013 lost 38.1 ps on ``select_data[63]`` after global route, on chain
nets of 38 to 48 loads that the detailed router joined with 43 to 64%
more driver-to-load resistance than the global route's estimate
(``runs/013_egress_select.rst``). The grade's step takes the ``OA33``
select loads off those chains, removes every repeater left without a
load, and drives the loads from a tree of three levels per register: a
``BUFx12`` beside the register, four ``BUFx12`` at group centres and
sixteen ``BUFx8`` at leaf centres. The repeaters that reach the issue
control loads stay. The step reported:

::

  Select tree: 1998 select loads on new trees, 35 chain repeaters removed, 27 kept for 82 control loads

2. Stages
=========

Setup and hold are the flow's own figures in ps at 0.909 ns, from
``4_cts_agg.rpt`` and ``5_1_grt_agg.rpt``. Hold buffers are the ``hold*``
instances of the stage's database.

=============  ========  =======  ========  =======  ============  ============
Stage          g102      g102     g103      g103     Hold buffers  Hold buffers
               setup SS  hold FF  setup SS  hold FF  g102          g103
=============  ========  =======  ========  =======  ============  ============
clock tree     +36.6     +5.0     +36.6     +5.0     935           935
global route   +38.0     +5.0     +38.0     +5.0     1,296         1,224
=============  ========  =======  ========  =======  ============  ============

The global route stages differ in the figures below, taken from each
run's ``5_1_grt.log`` and stage report.

================================================  ==============  ==============
Global route                                      g102            g103
================================================  ==============  ==============
setup before the timing repair (ps, SS)           +10.9           -6.9
endpoints under the 38 ps margin before repair    102             77
buffers from the slew repair                      53 in 27 nets   76 in 39 nets
buffers from the setup repair                     168             105
hold buffers added at global route                361             289
hold at SS (ps)                                   +9.1            +5.0
total wire length (um)                            597,173         604,129
overflow, router's final table                    0               0
SLVT share                                        6.3%            6.3%
instances                                         54,845          54,760
stage time (min)                                  11.9            12.8
================================================  ==============  ==============

Before the timing repair the worst path was in the adder lanes in both
runs (``sum_out[30]`` of lane 0 in g102 and of lane 3 in g103), far from
the select, so the two global routes differ across the block and not
only where the tree was built. The
stage report's ``report_2d_overflow`` line reads 3 in g103 (0 in g102).
It counts the edges of the first route's 2D report file, which the flow
does not use (``flow/back.mk``), and the router's final table and the
routes after repair left no overflow. No hold buffer of either run is on
a cone that ends at an SRAM input (g103's ``5_1_grt_hold_buffers.txt``
from ``scripts/hold_buffers.py`` reads "sram 0", and g102's record
gives none).

3. Path classes
===============

Each ``5_1_grt.odb`` was read in a scratch session with the flow's
libraries and ``5_1_grt.sdc``, propagated clocks and ``estimate_parasitics
-global_routing``, and timed at the slow corner. The worst path to every
endpoint under +200 ps was classed by its start and end names as in plan
section 9.2. The g103 session gives the flow's figures (+38.0 / +5.0).
The g102 session reads +37.7 ps, on one ``m_axis_tready`` endpoint
(``m_axis_tdata[122]``), against the flow's +38.0 ps from the same
database. The table gives each class's worst slack in ps and its
endpoints under +38 ps and under +50 ps.

==========================================  ======  ====  ====  ======  ====  ====
Class                                       g102    <38   <50   g103    <38   <50
==========================================  ======  ====  ====  ======  ====  ====
lane A1, tracker operand to ``s1_*``        +39.4   0     13    +39.5   0     9
lane A2, ``s1_*`` to ``s2_*``               +38.2   0     26    +38.0   0     24
lane A3, ``s2_*`` to ``sum_out``            +38.2   0     9     +38.0   0     14
replicator to egress ``select_data``        +43.1   0     12    +42.9   0     13
tracker to row buffer ``stage_word``        +41.9   0     2     +39.5   0     3
``m_axis_tready`` to egress outputs         +37.7   1     65    +38.5   0     65
replicator ``queue_entry``                  +87.7   0     0     +89.0   0     0
directory to configuration counters         +49.3   0     1     +49.8   0     1
``m_axis_tvalid`` from ``u_reset_core``     +68.9   0     0     +69.8   0     0
SRAM paths, into an SRAM                    +97.3   0     0     +103.5  0     0
SRAM paths, out of an SRAM                  +133.9  0     0     +133.9  0     0
==========================================  ======  ====  ====  ======  ====  ====

Every class is at or above the margin in both runs, and all classes move
by less than 2.5 ps apart from the SRAM inputs. Hold into the SRAMs at FF
is +12.8 ps in g102 and +17.5 ps in g103.

4. Select fan-out
=================

The fan-out of the three ``issue_entry`` registers was traced through
buffers to the 1,998 ``OA33`` select pins. The figures below are from the
same sessions. Levels count the buffers between the register and the
select pin, and slew is the estimated slew at the pin at SS.

===============================================  ===============  ===============
Figure                                           g102 (chain)     g103 (tree)
===============================================  ===============  ===============
buffers on the fan-out                           64               92
levels to a select pin                           1 to 5           3 to 4
nets driving select pins                         58               48
select loads per net, median / most              37.5 / 67        42 / 43
slew at a select pin, median / worst (ps)        133.2 / 189.3    65.8 / 97.6
select pins with slew over 100 ps                1,886            0
worst setup slack through a select pin (ps)      +72.8            +172.6
median setup slack through a select pin (ps)     +274.7           +353.8
hold at FF, ``issue_entry`` to ``select_data``   +112.8           +149.8
===============================================  ===============  ===============

The 92 buffers of g103 are the 63 of the new trees, the 27 chain
repeaters kept for the control loads and two that the setup repair added
at ``issue_entry[1]``. One of them drives that register's tree root,
which puts its select pins one level deeper. The nets of the new trees are
listed below.

==========  =====  ======  ============  ====================
Nets        Count  Loads   Wire C (fF),  Slew at loads (ps),
                           median        least / median / most
==========  =====  ======  ============  ====================
roots           3  4       24.5          86.4 / 105.4 / 111.4
groups         12  4       11.3          23.5 / 29.0 / 40.7
leaves         48  40-43   14.1          61.0 / 67.7 / 97.6
==========  =====  ======  ============  ====================

The class's worst endpoint did not move, because neither run's worst path
passes a select pin. In both runs it runs from ``issue_entry[1]`` through
the ``head_written`` multiplexer and ``issue_valid`` (``_49683_``) and
then four enable repeaters into ``select_data[73]``. These repeaters
drive the control loads that the tree keeps, and the 45-load net of
``place16457`` is of the kind that lost most after routing in run 013.

::

  Startpoint: u_multicast.u_replicator.issue_entry[1]$_DFFE_PP_  (g103)
     4    7.6   52.7   63.2  986.1 v _49683_/Y (AO21x2_ASAP7_75t_R)
     8   29.3   66.7   55.5 1041.6 v place16461/Y (BUFx5_ASAP7_75t_L)
    13   19.6   42.8   73.7 1115.3 v place16459/Y (BUFx6f_ASAP7_75t_L)
    45   56.6   61.7   51.0 1166.3 v place16457/Y (BUFx10_ASAP7_75t_L)
    22   25.8   31.9   86.4 1252.8 v place16456/Y (BUFx12f_ASAP7_75t_SL)
     1    0.9   27.6   32.8 1285.6 ^ _51254_/Y (AOI21x1_ASAP7_75t_R)
                              42.9   slack (MET)

5. Ports, clocks and SRAMs
==========================

The reset-gated output and the port registers at global route, at SS
against the reference register that ``at_mean_arrival`` chooses, are given
below in ps.

==================================================  ======  ======
Figure (ps, SS, global route)                       g102    g103
==================================================  ======  ======
``m_axis_tvalid`` after the reference               310.1   309.2
egress budget (909 - 500 - 30)                      379.0   379.0
reset synchronizer flops from the mean              +23.9   +22.6
worst of the 294 port registers from the mean       +23.9   +22.6
register arrival spread                             91.6    90.4
==================================================  ======  ======

The SRAM table of ``4_cts_agg.rpt`` has a heading and no rows in either
run, so the flow gives no SRAM leads. The tree databases are equal, so
g103's leads at the tree are g102's. The leads at global route were
measured in the scratch session, as the SRAM clock's lead over the
earliest register feeding any of its inputs, in ps at FF.

=============  =====  =====  =============  =====  =====
SRAM           g102   g103   SRAM           g102   g103
=============  =====  =====  =============  =====  =====
bank 0 upper   18.6   49.0   bank 2 lower   57.6   52.0
bank 0 lower   47.6   48.7   bank 3 upper   69.1   73.7
bank 1 upper   27.8   29.9   bank 3 lower   31.0   29.2
bank 1 lower   37.6   40.0   directory      25.3   25.3
bank 2 upper   33.8   34.8   bitmap         29.5   30.1
=============  =====  =====  =============  =====  =====

Each SRAM hangs from a buffer beside its tap, which drives the wire to
the macro, so the global route of that wire sets the lead. Bank 0's upper
SRAM moved 28.7 ps earlier at FF between the two routes of the same tree.

6. Hold buffers by unit
=======================

Each hold buffer of ``5_1_grt.odb`` was traced forward to the register
or SRAM it serves. The counts are below.

=========================================  =====  =====
Unit fed                                   g102   g103
=========================================  =====  =====
``u_ingress`` (port paths)                 552    547
``u_tracker`` (with the operand select)    312    314
``g_bank[3].u_bank_port`` (``read_data``)  244    244
``g_bank[2].u_bank_port``                  131    53
``u_array.g_lane[*]``                      27     35
others                                     30     31
total                                      1,296  1,224
=========================================  =====  =====

The 72 fewer buffers are in bank 2, whose ``read_data`` registers took
128 in g102 and 50 in g103, while the lead of bank 2's lower SRAM fell
from 57.6 to 52.0 ps. They follow the route of the SRAM clock wire, not
the select tree, and no buffer of either run is on the egress.

7. Not run or left open
=======================

- Detailed route, the ECO and sign-off were not run. The select class's
  loss after routing, which the tree is meant to cut, is not yet
  measured, nor the grade's correlation between global route and
  sign-off.
- The class's worst paths at global route pass four enable repeaters of
  the issue control cone (8, 13, 45 and 22 loads), which the tree keeps.
  They may lose after routing as the chains did in run 013.
- The root nets of the new trees, of four loads over the whole select,
  have 86 to 111 ps of slew at their loads.
- The SRAM leads move by up to 30.4 ps between two global routes of the
  same tree, and bank 3's upper SRAM leads by 73.7 ps at FF.
- The reset synchronizer's flops are 22.6 ps after the mean, over the
  20 ps that plan section 9.4 asks.
- The class, fan-out, arrival and hold figures of sections 3 to 6 come
  from scratch sessions on the two databases and are not kept in the
  repository.
