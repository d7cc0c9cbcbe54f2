=============================================================
Run g105: the 1.1 GHz grade signed off with its own tables
=============================================================

Run g105 is ``make signoff FLOW_VARIANT=g1100 NUM_CORES=8`` on a clone of
commit 19d05e3, with OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d and
KLayout 0.30.8 at 8 threads. Its stages from synthesis to global route
were built from empty on 2026-12-27, 15:45 to 16:38 UTC, by the same
command in a scratch build whose every stage input had the same content
as 19d05e3's (the stamps hash file contents and settings, so ``make -n``
read those stages as kept). Detailed route, the three ECO rounds, the
hand-off views and sign-off ran in this build from 17:24 to 20:20 UTC. It
is the grade's second routed block, and the first built with the grade's
own layer RC (``flow/g1100/layer_rc.tsv``, calibrated on run g104) and the
repair margin on the tracker-to-row-buffer paths
(``flow/g1100/class_margin.tcl``).

.. image:: g105_routed.png
   :width: 60%

The picture is the routing view of the last ECO round's report
(``final_routing.webp.png``, scaled to half size).

1. Results
==========

The table gives the worst setup slack at SS and the hold slack at FF of each
stage, in ps at 0.909 ns. The routed block before the ECO is read by the
flow's final report on OpenRCX parasitics, and the last row by sign-off.

==========================  =======  =====  ============
Stage                       Setup    Hold   Hold buffers
==========================  =======  =====  ============
placement                   +70.8    \-     \-
clock tree                  +36.6    +5.0   935
global route                +38.0    +5.0   1,221
routed, before the ECO      +34.4    -9.0   1,221
first ECO round             +34.5    +5.0   1,409
sign-off (``g1100_eco``)    +34.5    +5.0   1,409
==========================  =======  =====  ============

The first ECO round inserted 188 hold buffers and repaired no slew (worst
pin 86.4% of its limit, repaired above 95%). The second and third rounds
changed nothing. Sign-off's other figures are listed below.

==============================  ====================================  ===========
Figure                          Value                                 Limit
==============================  ====================================  ===========
port skew, SS / TT / FF         22.1 / 19.4 / 17.9 ps                 45.45 ps
register clock slew, TT         44.1 ps                               60 ps
worst pin slew, SS              276.6 ps                              320 ps
output ``m_axis_tvalid``, SS    +67.3 ps                              0
worst setup, TT / FF            +137.2 / +181.2 ps                    0
clock arrival mean, SS/TT/FF    443.2 / 335.5 / 274.1 ps
register spread, SS             99.1 ps
cell area, utilisation          7,847 um2, 60.7%
SLVT share                      6.3% (3,468 instances)                32%
power on the workload, SS       81.44 mW
static IR drop, VDD / VSS       1.385% / 1.295%                       2.5%
DRC, LVS, equivalence           clean, clean, proved
hold buffers at an SRAM input   0                                     0
==============================  ====================================  ===========

The ECO's port-leaf step planned no leaf copy: the worst port register is
``u_reset_core.metastable``, 22.1 ps after the mean at SS, and none of the
309 is more than 40 ps off.

The workload ran ``clk`` with a period of 0.910 ns, not 0.909 ns: the
testbench toggles the clock every half period at the 1 ps resolution of
its timescale, so 0.4545 ns becomes 0.455 ns. The power figure is
therefore about 0.1% low on its dynamic part. Sign-off's ``power`` check
compares the workload's period with the mode's and passed it.

``make signoff`` gave **SIGNOFF FAIL** with 29 checks passed, since
``rebuilt`` found no grade views committed and ``record`` no row for
``agg_1g1``. The own checks passed 9 of 9 on the grade's tables, and the
hand-off check passed with every Liberty model within 0.40 ps of the
netlist. The views were committed (05ccd6e), and ``signoff run
signoff/agg_1g1.toml -D variant=g1100 -D eco=g1100_eco --record`` on the
same database then gave **SIGNOFF PASS**: 30 checks passed, ``rebuilt``
10 of 10 among them, with ``frozen``, ``antenna``, ``levels`` and
``record`` not applicable (``record`` wrote the grade's 19 figures to
``runs/signoff.csv``). The worst setup at TT and FF starts at the port
``m_axis_tready``; at SS it is the egress select.

``signoff run signoff/agg_1g1.toml -D variant=g1100 -D eco=g1100_eco
--release`` on the same database at commit 390f800, which adds the
grade's record row, README and review rows, gave **SIGNOFF PASS** with 31
checks under the release bars, ``record`` among them.

2. The grade's own tables
=========================

``make tables RUN=g105 COMMIT=19d05e3 FLOW_VARIANT=g1100`` wrote
doc/g1100_rc_table.rst, doc/g1100_stage_margins.rst and
doc/g1100_cell_list.rst from this run.

- Stage margins (``flow/g1100/stage_margins.tsv``): placement +70.8
  against 66, tree +36.6 against 31, global route +38.0 against 31, and
  the routed block before the ECO +34.4 against 10. Every stage is met.
- Layer RC: the medians of OpenRCX against the grade's values are within
  4.6% on M2 to M7 (M2 capacitance -4.6% on 46 nets, every other figure
  within 1.1%).
- Global route read +38.0 ps and sign-off +34.5 ps: 3.5 ps apart, against
  30 ps (run g104: 17.2 ps).

3. Loss after global route, by class
====================================

Every setup endpoint under +80 ps was timed at global route (on the
grade's layer RC) and on the routed block's OpenRCX parasitics before the
ECO. The median of the 296 endpoints found in both gained 18.1 ps (run
g104: 13.6 ps). The table gives each class's worst endpoint.

=================================  ============  ======  ===========
Class                              Global route  Routed  Run g104
=================================  ============  ======  ===========
replicator to egress select        +38.4         +34.4   +38.9, +42.2
lane ``sum_out``                   +35.2         +42.2   +38.0, +44.6
lane ``s1`` from tracker           +34.3         +45.2   +39.5, +42.8
lane ``s2``                        +35.0         +46.1   +38.0, +44.9
``m_axis_tready`` to egress        +37.5         +55.1   +38.5, +52.9
tracker to row buffer              +70.1         +60.9   +39.5, -3.7
reset-gated outputs                +70.8         +62.2   +69.8, +62.2
=================================  ============  ======  ===========

The tracker-to-row-buffer class, which set run g104's routed figure at
-3.7 ps, now starts 30.6 ps higher at global route from its repair margin
and loses 9.2 ps to routing instead of 44.6 ps, since the grade's layer
RC estimates those M3 wires within 1%. The worst routed endpoint is the
egress ``select_last`` register, fed from the replicator's
``issue_entry``, which lost 4.0 ps. The largest single losses were
``m_axis_tvalid`` (8.6 ps, still +62.2) and the egress ``select_data``
bits (6.2 to 7.2 ps, all above +38).
