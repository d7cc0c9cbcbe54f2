========================================================
Run g104: the 1.1 GHz grade routed and signed off once
========================================================

Run g104 is one ``make signoff FLOW_VARIANT=g1100 NUM_CORES=8`` from a clean
clone of commit 93f6ce6, 11:37 to 16:40 UTC on 2026-12-27, with OpenROAD 26Q2,
Yosys 0.69+post, signoff 1.6d and KLayout 0.30.8 at 8 threads. Its stages
through global route have the same figures as run g103 (4 threads). It is the
grade's first routed block and first sign-off run.

.. image:: g104_routed.png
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
global route                +38.0    +5.0   1,224
routed, before the ECO      -3.7     -7.2   1,224
first ECO round             +20.8    +5.0   1,417
sign-off (``g1100_eco``)    +20.8    +5.0   1,417
==========================  =======  =====  ============

The second and third ECO rounds changed nothing. Sign-off's other figures are
listed below.

==============================  ====================================  ===========
Figure                          Value                                 Limit
==============================  ====================================  ===========
port skew, SS / TT / FF         21.4 / 18.8 / 17.3 ps                 45.45 ps
register clock slew, TT         43.3 ps                               60 ps
worst pin slew, SS              283.3 ps                              320 ps
output ``m_axis_tvalid``, SS    +68.0 ps                              0
clock arrival mean, SS/TT/FF    442.5 / 335.0 / 273.8 ps
register spread, SS             97.1 ps
cell area, utilisation          7,846 um2, 60.6%
SLVT share                      6.3%                                  32%
DRC, LVS, equivalence           clean, clean, proved
hold buffers at an SRAM input   0                                     0
==============================  ====================================  ===========

The ECO's port-leaf step planned no leaf copy: the worst port register is
``u_reset_core.metastable``, 21.4 ps after the mean at SS, and none of the
309 is more than 40 ps off. The balanced tree alone meets the grade's port
skew.

Sign-off gave **SIGNOFF FAIL**, with 27 checks passed and four failed:

- ``power`` and ``ir``. The workload ran ``clk`` at 1 ns against the mode's
  0.909 ns. ``signoff/agg_1g1.toml`` now passes ``+period_ns=0.909`` to the
  workload (commit e510b4a). ``signoff run --only power,ir`` on the same
  database then passed both: 81.44 mW on the workload at SS (60.80 mW of
  it in the SRAMs), and a static drop of 1.387% on VDD and 1.295% on VSS
  against 2.5%.
- ``rebuilt``, since no grade views are committed yet.
- ``record``, since ``runs/signoff.csv`` has no row for ``agg_1g1``.

The own checks passed 8 of 9 against the block's tables, which 93f6ce6
still applied to the grade: ``stage_margins`` failed (placement +70.8
against the block's 90, and the routed block -3.7 against 10).
``wns_correlation`` read 17.2 ps between global route and sign-off (limit
30), and ``rc_correlation`` 5.1% at most (M4 capacitance).

2. Loss after global route
==========================

Every setup endpoint under +80 ps was timed at global route and on the
routed block's OpenRCX parasitics. The median endpoint gained 13.6 ps, and
every class gained or held, except the tracker-to-row-buffer paths.

=================================  ============  ======
Class                              Global route  Routed
=================================  ============  ======
tracker to row buffer              +39.5         -3.7
replicator to egress select        +38.9         +42.2
lane ``s1`` from tracker           +39.5         +42.8
lane ``sum_out``                   +38.0         +44.6
lane ``s2``                        +38.0         +44.9
``m_axis_tready`` to egress        +38.5         +52.9
reset-gated outputs                +69.8         +62.2
=================================  ============  ======

``stage_word[92]`` lost 44.6 ps and nine other ``stage_word`` bits 8 to
28 ps. Its data path grew by 37.6 ps and its capture clock came 6.2 ps
earlier against the launch. The path runs in the channel beside the SRAM
columns, from y = 167 down to y = 59 um, through x1 gates (AND5x1, AND3x1,
AO21x1) that each drive 25 to 45 um of M3. The routed lengths match the
global route's guides, but OpenRCX reads 15 to 21% more capacitance on
those nets than the estimate, and the weak drivers turn that into delay.
The egress select, which lost 23.7 ps in run 013 at 1.0 GHz, gained 3.3 ps
here on its repeater tree.

3. Changes for the next run
===========================

- Repair at the tree and at global route sees the capture registers of
  ``u_multicast.u_row_buffer.stage_word`` with 60 ps of setup uncertainty
  (the SDC's 30 and 30 more), taken off after each repair
  (``flow/g1100/class_margin.tcl``, commit 4d6916f). A scratch run of the
  tree and global route with it took the class from +39.5 to +69.9 ps at
  global route, with WNS +38.0 ps, 1,221 hold buffers and no overflow. Its
  routed loss has not been measured.
- The grade's own layer RC (``flow/g1100/layer_rc.tsv``, commit 2cd786c)
  is calibrated on this run's routed block before the ECO. Its factors
  are within 5% of the block's values.
- The grade's own stage margin table (``flow/g1100/stage_margins.tsv``)
  takes its figures from runs g101 to g104: 66, 31, 31 and 10 ps. Run g104
  misses its routed figure (-3.7 against 10).
