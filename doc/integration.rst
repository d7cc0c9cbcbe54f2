.. ==================================================================
.. integration.rst : placing the push aggregator in the NIC top
.. ==================================================================

===============================
Push aggregator integration
===============================

1. Block
========

``agg_top`` is delivered as a hardened block for the NIC top, which places it once for each
100G port. It is closed flat at 1.0 GHz on ASAP7 and holds ten SRAM macros. The ports, their
edges and their behaviour are given in section 1 (Ports) of the interface specification
(doc/interface.rst). Both streams are AXI4-Stream on ``clk``, with the receive parser abutting
the west edge and the transmit scheduler across the die from the east edge.

2. Port timing
==============

The budgets below are the block's locked limits in mode ``func``. Delays count from the mean
arrival of ``clk`` at the block's own registers, and every minimum delay is 0.

================================================================  ====  ==========  ===================  =======
Ports                                                             Dir   Delay (ps)  Driver               Load
================================================================  ====  ==========  ===================  =======
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``             in    400         BUFx2_ASAP7_75t_R
``s_axis_tready``                                                 out   400                              4 fF
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,            out   500                              10 fF
``m_axis_tdest``, ``m_axis_tuser``
``m_axis_tready``                                                 in    500         BUFx2_ASAP7_75t_R
================================================================  ====  ==========  ===================  =======

An input delay is the time the top may take from its launching register to the block's pin,
and an output delay the time it may take from the pin to its capturing register, setup
included. The parser therefore has 400 ps to deliver a beat and 400 ps to take
``s_axis_tready``, and the scheduler 500 ps in each direction. The block registers every
ingress input at the pin and drives every egress output from a register, as derived in section
7.1 (Setup and ports) of the plan (doc/plan.rst). A weaker driver or a larger load than above
is outside what the block was timed for. Top-level timing uses the block's Liberty view, whose
arcs are measured from the ``clk`` pin and so include the block's own clock insertion delay.

3. Clocks
=========

``clk`` is 1.0 GHz and ``tmo_clk`` 100 MHz, with no phase relation between them. In scan shift
(``scan_en`` = 1) both run at 200 MHz. The block was closed with 30 ps of setup and 8 ps of
hold uncertainty on both clocks, which must cover the jitter of the top's clocks at the
block's pins. The block has no generated clocks. It crosses the tick level from ``tmo_clk`` to
``clk`` itself, so the top needs no synchronizer.

The clock insertion delay from the ``clk`` pin to the block's registers is given below, from
the final report of the signed-off layout (run 013 after its third ECO round, commit 595453e,
OpenRCX parasitics). Port budgets count from the
mean arrival, so the top's clock at the ``clk`` pin must be balanced against its own registers
that talk to the block as if the block's registers were clocked at that mean: the late
Liberty view carries this latency in its arcs.

=========  ======  ===========  ==========  ===========  =========
Clock      Corner  Minimum      Mean        Maximum      Spread
=========  ======  ===========  ==========  ===========  =========
clk        SS      425.7 ps     477.3 ps    552.6 ps     126.9 ps
clk        FF      260.0 ps     291.6 ps    347.7 ps     87.6 ps
tmo_clk    SS      55.1 ps      55.4 ps     55.6 ps      0.5 ps
tmo_clk    FF      31.8 ps      32.0 ps     32.2 ps      0.4 ps
=========  ======  ===========  ==========  ===========  =========

At sign-off the registers on port paths lie within 50 ps of that mean at each corner (41.9 ps
at SS on the signed-off layout, at the reset synchronizer's output flop, which has a leaf buffer
of its own, as do three other port registers). Run 009 had one scan chain end at 52.6 ps, which the chain-end
choice of the later flow removes.

4. Resets
=========

``rst_n`` is the ARESETn of both streams. The receive parser and the transmit scheduler must
be reset by the same ``rst_n`` as the block, so that both streams restart on a packet
boundary. A parser that kept running would present a data beat as a header. ``tmo_rst_n``
resets only the timeout reference domain and may be asserted alone. Both resets are asserted
asynchronously and released through the block's own synchronizers, so the top needs no reset
timing beyond the minimum lengths of section 7 (Resets) of the interface specification (16
``clk`` and 4 ``tmo_clk`` cycles). After ``rst_n`` is released, ``s_axis_tready`` stays low
until the block's memories are initialized.

5. Scan
=======

``scan_en`` is held at 0 in functional mode and at 1 for shift, and is never switched within a
mode. There are 16 chains. Chains 0 to 14 shift on ``clk`` and chain 15 on ``tmo_clk``, and
``scan_in[i]`` feeds chain i, which ends at ``scan_out[i]``. The scan flops have only a QN
output, so data is inverted at every flop of a chain and the pattern generator must take the
chain lengths from the stitched netlist. In shift mode each scan port has a fifth of the
period on each side (1 ns at 200 MHz).

6. Physical
===========

6.1 Routing layers and the M7 reservation
-----------------------------------------

The block routes its signals on M1 to M7. M8 and M9 carry only its power mesh, so the top
routes no signals over the block on M8 or M9. One third of the M7 tracks over the block are
left free of every block shape for the top's host-to-MAC buses. M7 is vertical, with track k
at x = 0.016 + 0.064k um from the block's die origin. The reserved tracks are k = 2 mod 3,
with centrelines at x = 0.144 + 0.192m um. Over the block the top's signals use these tracks
only. The LEF view obstructs M7 everywhere except on the reserved tracks, each of which is left
open by one minimum wire and its spacing on both sides, so that they stay open to the top's
router.

Placed in R0 or MX with its die origin at x = X in the top, the block has its reserved
centrelines at x = X + 0.144 + 0.192m um. X must be a multiple of the M7 pitch (0.064 um) for
the block's tracks to coincide with the top's. In MY or R180 the block is mirrored in x, and
the reserved centrelines lie at x = X + D - 0.144 - 0.192m um, where D is the die width.

6.2 Pins
--------

Every signal pin is on the die edge, in the places below (run 009's layout, the same for every
run since the floorplan was fixed). Positions are the pin centres in um from the die origin,
along the edge.

======  ===============================================  ======  =================  =====
Edge    Ports                                            Pins    Position (um)      Layer
======  ===============================================  ======  =================  =====
west    ``s_axis_tdata``, ``tvalid``, ``tlast``,         131     88.7 to 140.0      M4
        ``tready``
east    ``m_axis_tdata``, ``tdest``, ``tuser``,          140     88.2 to 110.6      M4
        ``tvalid``, ``tlast``, ``tready``
south   ``clk``, ``tmo_clk``, ``rst_n``, ``tmo_rst_n``,  37      59.4 to 62.9       M5
        ``scan_en``, ``scan_in``, ``scan_out``
======  ===============================================  ======  =================  =====

6.3 Power
---------

The block's supply pins are its M9 straps, VDD and VSS, to which the top's grid connects over
their whole length. The grid is given below; the M8 pitch changed from 21.6 to 7.2 um after
run 009 (commit 9f02747).

=====  ===========  =========  =========  ============================================
Layer  Direction    Width      Pitch      Notes
=====  ===========  =========  =========  ============================================
M9     vertical     1.6 um     21.6 um    supply pins, VDD and VSS alternate, offset 2.0 um
M8     horizontal   1.6 um     7.2 um     VDD and VSS alternate, 2.0 um apart
M7     vertical     0.032 um   5.376 um   one minimum wire on a free track (section 6.1)
M6     horizontal   0.288 um   5.4 um
M5     vertical     0.12 um    5.4 um     also across the SRAMs' M4 supply bars
M1/M2  rails        0.018 um   0.54 um    follow the rows
=====  ===========  =========  =========  ============================================

The block holds its own static IR drop within 2.5% of the supply at SS (15.75 mV at 0.63 V) on
each rail, measured from its M9 pins. On the workload, sign-off measured 73.8 mW and a drop of
1.219% on VDD and 1.182% on VSS on the signed-off layout (run 013, M8 straps at 7.2 um); run
009, whose grid had M8 at 21.6 um, read 2.504% and 2.459%, over the limit on VDD
(doc/plan.rst, section 6.3). In the NIC the top's drop to those pins adds to the
block's own, so the chip's limit has to be divided between the levels. If the chip's limit is
also 2.5%, the block's share must be reduced before the top grid is planned. The macros draw
27 mW at full rate, an estimate from the locked per-macro figures.

7. Hand-off views
=================

``make handoff`` builds the views below from the final database into ``build/handoff`` and reads
them back. The small text views are also kept in ``handoff/``, whose README gives how each is
made and what the timing models leave out.

==========  =============================================================================
View        Content
==========  =============================================================================
GDS         layout of the block, with the kit's standard cells merged
LEF         abstract with pins, M9 supply pins, and M7 obstructed except on reserved tracks
Liberty     late and early timing models at SS, TT and FF, with the sign-off derates
netlist     final Verilog netlist, scan chains included, with and without physical cells
SPEF        parasitics of the routed block extracted by OpenRCX, slow and fast
SDC         ``agg_func.sdc`` and ``agg_shift.sdc``, standalone, with resolved port delays
scan        each chain's ports, clock, length and flop order
==========  =============================================================================

Each timing model is written in its own session with exactly one corner loaded, so that no view
mixes the delays or parasitics of two corners. The top reads each corner's late model for its
maximum and the early model for its minimum analysis, since the earliest clock-to-output of an
output can lie far below its latest. The kit provides no layout for its fake SRAMs, so the GDS
does not contain their contents. The SRAMs also have a typical view only, derated by 10% at the
slow and fast corners, so every SRAM arc in the Liberty views is an estimate.

8. Not checked
==============

The following were not checked for the block and are left to the top: dynamic IR drop and
supply noise; electromigration against current limits (the kit states none); signal
integrity and crosstalk; timing with the top's own clock jitter beyond the 30 ps and 8 ps of
uncertainty; the SRAMs' internal timing and power beyond their typical-only Liberty views;
and LVS against a transistor-level netlist: sign-off's LVS traces the metal to the cells' pins,
and the flow's own LVS does not run as installed.

9. Speed grade agg_1g1 at 1.1 GHz
=================================

The grade ``agg_1g1`` is the same block, built from the same RTL, outline, pins, power grid and
M7 reservation, closed with ``clk`` at 0.909 ns (flow variant ``g1100``). Sections 1 and 4 to 8
hold for it as written. Its views are in ``handoff/g1100`` (``handoff/g1100/README.rst``), and
its abstract is the block's ``handoff/agg_top.lef``. The figures below are from run g105's
signed-off layout (commit 19d05e3, runs/g105_routed.rst), on OpenRCX parasitics. Runs g106
and g107, release 1.2's rebuilds (runs/g106_release_rebuild.rst, runs/g107_release_clone.rst),
gave the same layout, parasitics and views.

9.1 Port timing
---------------

The grade's locked limits keep the block's port budgets in ns: 400 ps for the receive parser
on ``s_axis_*`` and 500 ps for the transmit scheduler on ``m_axis_*``, with the same drivers
and loads as section 2. At 0.909 ns the block keeps 509 and 409 ps of the period for itself. At
sign-off the worst output is ``m_axis_tvalid`` at +67.3 ps at SS (+127.1 ps at TT, +159.0 ps
at FF), and the registers on port paths lie within 22.1, 19.4 and 17.9 ps of the mean arrival
at SS, TT and FF, against the grade's port skew limit of 45.45 ps (50 ps scaled to the
period). The ECO's port-leaf step planned no leaf copy for the grade: the tree alone holds them.

9.2 Clocks
----------

``clk`` is 1.1 GHz (0.909 ns) in mode ``func``. ``tmo_clk``, the shift mode at 200 MHz, the
uncertainties of 30 ps for setup and 8 ps for hold, and the tick crossing are as in section 3.
The clock insertion delay from the ``clk`` pin to the grade's registers is given below, from
the header of ``handoff/g1100/agg_func.sdc``, which the hand-off writes from the signed-off
layout at each corner.

=========  ======  ===========  ==========  ===========  =========
Clock      Corner  Minimum      Mean        Maximum      Spread
=========  ======  ===========  ==========  ===========  =========
clk        SS      414.1 ps     443.2 ps    513.2 ps     99.1 ps
clk        TT      314.7 ps     335.5 ps    395.9 ps     81.2 ps
clk        FF      256.1 ps     274.1 ps    328.5 ps     72.4 ps
tmo_clk    SS      56.7 ps      56.9 ps     57.1 ps      0.4 ps
tmo_clk    TT      41.3 ps      41.5 ps     41.7 ps      0.4 ps
tmo_clk    FF      32.6 ps      32.8 ps     33.0 ps      0.4 ps
=========  ======  ===========  ==========  ===========  =========

The grade's mean insertion at SS is 34.1 ps below the 1.0 GHz block's (477.3 ps), so a top
that carries both grades balances its clock to each from that grade's own views. The grade's
tree is built to keep each SRAM clock ahead of its earliest feeding registers (doc/plan.rst,
section 9.3.3); hold at FF is met at +5.0 ps with no hold buffer on a cone that ends at an SRAM
input.

9.3 Power and IR
----------------

On the workload with ``clk`` at 0.910 ns (the testbench's 1 ps resolution rounds the half
period of 0.909 ns up), sign-off measured 81.44 mW at SS, of which 60.80 mW is in the SRAMs at
the locked per-macro figures scaled by 1.1, 4.90 mW in the clock network and 2.03 mW leakage.
The static drop on the signed-off layout, with each supply fed over its M9 pins, is 1.385% on
VDD (8.73 mV) and 1.295% on VSS, against 2.5%. The block's 1.0 GHz figures are 73.80 mW and
1.219%. The top's share of the chip's IR limit (section 6.3) has to be planned on the grade's
figures where the grade is placed.
