.. ==================================================================
.. 004_clock_tree_route.rst : first clock tree and routing run
.. ==================================================================

=======================================
Run 004: clock tree and global route
=======================================

This run took the frozen RTL (65a84e5) with the flow of commit a8d74d8
through placement, clock tree and global route with ``make flow-cts
flow-grt`` at 8 threads, and then started detailed routing with ``make
flow-final``. The flow's reports give the figures below, at SS with OCV and
uncertainty for setup and at FF for hold, both on estimated parasitics.

1. Clock tree
=============

The tree is rooted at the south ``clk`` pin with a trunk up the central gap
to a tap at the band centre. The ten SRAM clock pins were taken off the
tree and hung on their own leaf buffers, so that each SRAM is clocked ahead
of the registers that feed it (review finding R4). The register latencies
and the SRAM leads are given below.

===========  ==========  =============  ============  =============
Clock        Corner      Latency (ps)   Spread (ps)   SRAM lead (ps)
===========  ==========  =============  ============  =============
clk          SS          424 to 548     123           44 to 99
clk          FF          257 to 335     78            28 to 37
tmo_clk      SS          58             0.3           \-
===========  ==========  =============  ============  =============

No hold buffer was needed at an SRAM input. Hold repair at FF still added
9,628 buffers, against the 3,500 cells that the plan budgets. Most sit on
scan shift paths (SI pins), where a chain stitched by location joins flops
on different clock leaves and behind different clock gates. This is a miss
of the budget, with three fixes not yet tried: stitch each chain along its
clock leaves, free the hold delay cells that the platform's ``*xp*`` bar
removes, and narrow the spread of the gated branches.

2. Slack by stage
=================

The table below gives the worst slack after each stage, in ps, with the
stage margins of ``flow/stage_margins.tsv``.

================  ==========  ==========  ==========  ===============
Stage             Setup SS    Setup FF    Hold FF     Margin (setup)
================  ==========  ==========  ==========  ===============
placement         +56.4       \-          \-          -50, met
clock tree        +3.2        +176.2      +4.6        +30, missed
global route      +0.3        +186.9      +4.7        0, met
================  ==========  ==========  ==========  ===============

Global routing ended with no overflow, with the usage below (M2 to M7,
after the layer adjustments of ``flow/config_back.mk``). M7 carries two
thirds of its tracks because of the reservation.

::

    M2 28.8%   M3 35.3%   M4 18.7%   M5 21.4%   M6 19.7%   M7 6.8%

3. Own checks on this run
=========================

``scripts/scan_shift_sim.py`` on the clock-tree database shifted a pattern
through all 16 chains (10,414 scan flops) with the hold buffers in place.
``scripts/reset_xsim.py`` on the synthesised netlist saw no control output
unknown in 2,000 cycles after reset, with ``s_axis_tready`` high at cycle
260.

4. Detailed route, not finished
===============================

Detailed routing (``make flow-final``, 8 threads) started at 08:10 with no
global-route overflow and the M7 reservation obstructions added. The
router's violation count after each iteration was as below, and the run
was still in its fifth iteration when this record was written, two hours
in. Fill, the final report with extracted parasitics, GDS and the ECO have
not run, so no routed slack, IR drop, DRC or LVS figure exists yet.

=========  ============
Iteration  Violations
=========  ============
0          18,776
1          2,428
2          1,638
3          87
=========  ============
