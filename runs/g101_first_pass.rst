.. ==================================================================
.. g101_first_pass.rst : first pass of the 1.1 GHz grade
.. ==================================================================

=====================================================================
Run g101: speed grade ``agg_1g1`` through global route, flow settings
=====================================================================

Run g101 is the first build of the 1.1 GHz grade (flow variant ``g1100``,
``clk`` at 0.909 ns). A fresh clone of commit a9fdebc ran ``make flow-grt
FLOW_VARIANT=g1100 NUM_CORES=4`` from 00:49 to 01:42 UTC on 2026-12-27,
beside run 013's detailed route. The grade had only its own SDC
(``constraints/g1100``); every other setting, the layer RC values among
them, was the 1.0 GHz block's. It therefore measures what the flow's own
repairs give at the new period, before any measure of plan section 9.4.

.. image:: g101_placed.png
   :width: 50%

The picture is the placed design (``make flow-image FLOW_VARIANT=g1100``).

1. Stages
=========

Setup and hold are the flow's own figures in ps at 0.909 ns, from the
stage reports (``3_detailed_place.rpt``, ``4_cts_agg.rpt`` and
``5_1_grt_agg.rpt``). The 1.0 GHz figures of run 013, built beside it
from the same layer RC values, are given for comparison.

=============  ==========  ========  ===========  ===========================================
Stage          Setup SS    Hold FF   Run 013      Notes
                                     (1.0 GHz)
=============  ==========  ========  ===========  ===========================================
placement      +70.8       \-        +95.1        the repair reached +89.3 ps with 963 cells
                                                  resized (825 threshold swaps, 138 sized
                                                  up), 35 buffers and 14 clones; legalising
                                                  them cost 18.5 ps
clock tree     +36.8       +3.1      +44.6        3,618 hold buffers (run 013: 1,565), 112
                                                  at an SRAM input (section 3); SLVT 6.3%
global route   +38.3       +5.0      +38.5        overflow 0; SLVT 6.4%; 3,828 hold buffers in
                                                  all, 150 at an SRAM input; 2 clock pins
                                                  left over 45 ps (63.0 ps)
=============  ==========  ========  ===========  ===========================================

The clock tree's register arrivals at SS and FF are below, in ps, from
the tree stage's report on placement parasitics.

========  ======  =====  ======  =====  ======
Run       Corner  Min    Mean    Max    Spread
========  ======  =====  ======  =====  ======
g101      SS      429.3  498.4   598.8  169.5
g101      FF      253.2  298.1   367.2  114.1
013       SS      449.9  502.2   554.0  104.1
013       FF      268.5  300.9   344.8   76.3
========  ======  =====  ======  =====  ======

Every SRAM leads its earliest feeder by 26.5 to 42.1 ps at FF.

2. Findings
===========

The flow's repair, with SLVT among its moves, closed setup at the grade's
period without any of the planned measures: global route reads +38.3 ps,
the figure the budget of plan 9.4 asked for. The SLVT share is 6.4%,
against the 11.4% that the budget's wider swap needed, because the repair
also sized cells up and buffered.

The grade misses on hold buffers. The tree stage added 3,618, against
1,565 for the 1.0 GHz block, and global route brought the count to
3,828, over the 3,500 that the whole block may use before routing and
the ECO add theirs (run 012 added 1,223 after the tree). The register
arrivals spread over 169.5 ps at SS against 104.1 ps for run 013, so
the tree is the first suspect (plan 9.3.3, review finding G3), with the
faster SLVT paths second.

3. Hold buffers: cause
======================

The tree stage's hold buffers of both runs were traced forward to the
registers they serve, and the paths timed on each ``4_cts.odb`` at FF
with placement parasitics and propagated clocks. The counts by unit are
below.

=========================================  =====  ========  ======
Unit fed                                   g101   Run 013   Excess
=========================================  =====  ========  ======
``u_tracker``                              2,010  599       +1,411
``u_multicast.u_egress``                   461    66        +395
``u_array.g_lane[*]``                      175    63        +112
``g_bank[*].u_bank_port`` (SRAM data)      114    8         +106
``u_ingress`` (port paths)                 816    790       +26
others                                     42     39        +3
total                                      3,618  1,565     +2,053
=========================================  =====  ========  ======

On the 1,233 endpoints that g101 buffered, the capture clock follows the
launch clock by 26.2 ps on average, against 5.5 ps in run 013, while the
data paths are only 2.8 ps faster (33.3 against 36.1 ps without the hold
cells) and carry 162 SLVT cells of 2,074 (run 013: 138 of 2,008). With
run 013's clock arrivals g101 would have 604 endpoints under the 5 ps
margin instead of 1,088; with run 013's data delays it would have 1,201.
The excess is therefore skew between units, not faster logic: the row
buffer's 3,803 registers arrive 35 ps earlier at SS than in run 013, and
the tracker and the lanes 27 ps later; the 368 registers behind
``u_array.u_gate_stage2.u_icg`` sit up to 73 ps after the mean after the
stage's gate delay of 27.2 ps. Branch slew is alike in both (72 and 71
branch nets over 60 ps).

112 of g101's hold buffers lie on cones that end at bank 0's SRAM write
data pins, where the SRAM clock leads its launching registers by only
7.9 ps (run 013: 27.6 ps, no buffer on such a cone). The flow's count of
buffers "at an SRAM input", and ``scripts/hold_buffers.py`` likewise,
take only a buffer whose chain drives a macro pin, so they report none
here; that count misses buffers upstream of logic.

The next attempt is supported by these figures: balance the grade's tree
between units, so that the row buffer and bank registers and the tracker
and lane registers sit within about 10 ps of the mean, and set the gate
delays of the grade's tree from its own arrivals rather than the 1.0 GHz
block's. Neither has been tried.

Counting
--------

The count now follows every combinational path from a hold buffer's
output and takes the buffer as at an SRAM input when one reaches an SRAM
input pin (plan section 7.2). It was run as ``make hold-buffers
HOLD_ODB=path`` on each database below, in the results folder of each
run's build, in about 2 s each. The counts are below, with the goal's
verdict. The earlier count, by the chain of hold buffers alone, gives
none at an SRAM input on every one of them.

=====  ========================  =======  ==========  =====  ======
Run    Database                  Hold     At an SRAM  Shift  Goal
                                 buffers  input
=====  ========================  =======  ==========  =====  ======
g101   ``g1100/4_1_cts.odb``     3,618    112         11     fails
g101   ``g1100/5_1_grt.odb``     3,828    150         18     fails
013    ``base/4_1_cts.odb``      1,565    0           14     passes
013    ``base/5_1_grt.odb``      1,835    0           22     passes
013    ``base/6_final.odb``      1,835    0           22     passes
013    ``base_eco/6_final.odb``  1,976    0           22     passes
012    ``base/4_1_cts.odb``      2,002    16          9      fails
012    ``base/5_1_grt.odb``      2,399    16          16     fails
012    ``base_eco/6_final.odb``  2,554    16          16     fails
=====  ========================  =======  ==========  =====  ======

g101's 112 buffers after the tree reach 104 write data pins of bank 0's
lower SRAM (108 buffers) and 4 of its upper SRAM (4 buffers). After
global route the 150 reach all eight bank SRAMs, on write data and
address pins, 109 of them bank 0's lower SRAM.

Run 012, which was signed off, holds 16 such buffers from its tree stage
to its last ECO round, on 16 write data pins of bank 1's upper SRAM. The
last worst endpoint of its tree repair was ``wd_in[91]`` of that SRAM, at
+5.0 ps, so that SRAM's write data was hold-critical after the tree. Run
013 has none at any stage. OpenSTA's fanout of each hold buffer's output
to the timing endpoints (``get_fanout -endpoints_only``) gave the same
counts on g101's tree and global route databases and on the final
databases of runs 012 and 013.

4. Not run or left open
=======================

- Detailed route, the ECO and sign-off were not run; the grade has no
  ``signoff/agg_1g1.toml`` yet.
- Worst paths by class were not read at this stage.
- The grade's own layer RC values and stage margin table do not exist
  yet; this run used the 1.0 GHz block's.
- The reset-gated outputs and port skew (G2) were not judged apart; they
  are inside the stage slack above.
- No flow run has yet written the count's own reports
  (``4_cts_hold_buffers.txt``, ``5_1_grt_hold_buffers.txt``); their make
  step was run only outside the flow, on g101's tree database.
