.. ==================================================================
.. 010_head_signoff.rst : the flow at HEAD from a clean checkout
.. ==================================================================

=========================================================================
Run 010: make signoff from a clean checkout with the new grid and chains
=========================================================================

Run 010 is ``make signoff`` at 4 threads in a fresh clone with an empty
build folder. It was started at commit d6e2de0 and brought to commit
1daa14e before the clock tree began, which changed only the tree's
scripts (the chain-end choice and its guard), so synthesis, the
floorplan and placement are those of d6e2de0 and every later stage is
that of 1daa14e. When the detailed route and final report were done, the
make was stopped at the start of the ECO, the clone was brought to commit
8695091, and ``make signoff`` was run again: the stages up to the
final report were kept, since their inputs had not changed, and the ECO,
the hand-off views, sign-off and the own checks ran with that commit's
scripts. It ran beside run 009.

A first attempt, from commit 7ac0e3c in another clone on run 009's
placement, stopped in the tree step: listing the port registers took
the pin of a port reached straight from another port for a cell pin
(``invalid command name "NULL"``). Commit 89ce9eb skips such pins. That
attempt was then stopped for this run.

.. image:: 010_routed.png
   :width: 60%

The picture is the routing view of the ECO database's final report
(``final_routing.webp.png`` in ``reports/asap7/agg/base_eco``, scaled to
half size).

1. Flow changes since run 009
=============================

============  ======================================================================
Commit        Change
============  ======================================================================
9f02747       M8 straps at a 7.2 um pitch in place of 21.6 um, so that the minimum-
              width M7 straps carry current over a third of the length
7ac0e3c,      each chain's first and last flop taken from those clocked nearest the
c7180a3       port registers' mean arrival at SS: within 48 flops of the end, else
              from the whole chain when none there is within 20 ps
49d5817 to    the ECO's slew and capacitance repair, setup repair to 10 ps, the route
c71d049       of the changed nets alone with every other wire held, and its check in a
              session of its own
============  ======================================================================

2. Stages
=========

Setup and hold are the flow's own figures in ps, at the slow (SS) and
fast (FF) corners.

=============  =========  =========  =========================================================
Stage          Setup SS   Hold FF    Notes
=============  =========  =========  =========================================================
placement      +66.1      \-         ideal clocks; read data 10.9 um a net north and 16.0 um
                                     south, density map ``010_density.png``
clock tree     +31.5      +3.1       2,827 hold buffers (4 at SRAM inputs); chain ends 35.2 ps
                                     at most from the port registers' mean at SS (65.3 ps
                                     before the choice); 276 clock pins over 45 ps before the
                                     leaf repair, none after
global route   +30.1      +5.0       218 hold buffers (3,045 in all against 3,500)
detailed       \-         \-         3 h 49 min at 4 threads beside run 009, peak 21.7 GB;
route                                17,893, 2,536, 1,845, 76, 13, 13, 0 violations
final          +16.6      -2.6       register clock spread 128.8 ps at SS, 83.0 ps at FF
=============  =========  =========  =========================================================

3. ECO
======

The ECO ran with the scripts of commit 8695091 at 4 threads, on the
flow's own OpenRCX parasitics of each corner.

===============  =========  =========  ==================================================
Step             Setup SS   Hold FF    Notes
===============  =========  =========  ==================================================
routed           +16.6      -2.6       11 pins over their slew or load limit
threshold swap   +16.6      +0.1       6 cells one threshold slower, no wire changed
repair and       +11.2      +2.4       slew repair, then setup to +10 and hold to +3 ps;
route                                  48 cells changed, 96 nets routed with 46,299
                                       held; three checks in their own sessions found
                                       8, 7 and 4 markers, the last four all on one net
                                       (``_01149_``, M2 end-of-line and spacing within
                                       the net), which sign-off's routing check passes
===============  =========  =========  ==================================================

The whole ECO step took about 35 minutes at 4 threads, most of it in
the three route checks; the routes themselves took under 10 minutes each.

4. Sign-off
===========

``make signoff`` ran ``signoff run`` on the ECO database in both modes:
**SIGNOFF FAIL**, 24 checks passed.

==========  ==========================================================================
Check       Result
==========  ==========================================================================
function    ``equiv``, ``rtl``, ``structure`` and ``gatesim`` (24 of 24 runs) pass
ir          pass: 1.158% on VDD and 1.182% on VSS (7.3 and 7.45 mV, at the directory
            SRAM), against 2.504% and 2.459% in run 009; the grid change's estimate was
            1.16% and 1.19%
clocks      port skew passes (28.5 ps at SS, 0 of 308 port registers over; run 009
            52.6 ps); clock slew 62.9 ps at TT against 60 ps on 4 of 10,418 pins,
            ``g_bank[1]``'s ``buffer_data`` registers (run 009: 54.6 ps)
slack       setup +11.2 ps at SS; hold -0.6 ps at FF on two endpoints,
            ``s_axis_tdata[49]`` into ``u_ingress.port_data[49]``
electrical  fail: 18 pins over 320 ps at SS, up to 549 ps, on the D pins of
            ``buffer_data[2]`` in banks 2 and 3, behind ``wire22199`` (23.09 fF against
            23.04 fF at FF), a repeater that the ECO's slew repair inserted
power       74.0 mW on the workload
routing,    pass (DRC on 74 of 368 windows)
drc, lvs
rebuilt,    rebuilt: the views were not yet committed; faults: the planted Liberty arc
faults      is caught, and only its stale pending row failed
record      cell area 7,877.2 um2 and wire 520 mm against run 005's recorded figures
==========  ==========================================================================

The electrical miss is the ECO's own: its slew repair runs before any
estimate exists for the nets it creates (``EST-0027``, wire load models),
so a repeater was sized for no wire and could not drive the routed one.
Run 009's ECO met the same limits by chance. The repair needs global
route parasitics for the new nets (``estimate_parasitics -global_routing``
after the incremental global route), which has not been run.

5. Own checks and hand-off
==========================

Every own check passed except ``stage_margins`` (placement +66.1 ps
against +88, tree +31.5 against +34, global route +30.1 against +31;
detailed route +16.6 against +10). The hand-off check passed: each
Liberty model within 0.54 ps of the block at SS, TT and FF, both mode SDC
files read alone in OpenSTA, the LEF with 308 signal pins, 14 M9 straps
and 802 reserved M7 tracks open, and the manifest.

6. Worst paths by class
=======================

``make path-classes`` read sign-off's layout, parasitics and resolved
SDC, one corner to a session. The ten worst setup endpoints at SS:

::

     slack depth  wire  start unit                  end unit                endpoint
      11.2    10   15%  u_multicast.u_replicator    u_multicast.u_egress    select_data[94]
      21.3     9   18%  u_multicast.u_replicator    u_multicast.u_egress    select_data[117]
      23.5    10   20%  u_multicast.u_replicator    u_multicast.u_egress    select_data[71]
      27.0    17    8%  u_array.g_lane[0]           u_array.g_lane[0]       sum_out[30]
      34.5     9   15%  u_multicast.u_replicator    u_multicast.u_egress    select_data[10]
      35.3     3   25%  u_reset_core                port m_axis_tvalid      m_axis_tvalid
      40.3    16    1%  u_directory                 u_config                completed_total[14]
      41.3    10   16%  u_multicast.u_replicator    u_multicast.u_egress    select_data[25]
      43.0    16    3%  u_tracker.u_operand_select  u_array.g_lane[3]       s1_small[0]
      44.7     9   19%  u_multicast.u_replicator    u_multicast.u_egress    select_data[49]

The ten worst hold endpoints at FF:

::

     slack depth  wire  start unit          end unit     endpoint
      -0.6     4    2%  port s_axis_tdata   u_ingress    port_data[49]/D
      -0.1     2   30%  port scan_in        u_ingress    port_data[50]/SI
       0.6     4    3%  port s_axis_tdata   u_ingress    port_data[90]/D
       0.9     4    3%  port s_axis_tdata   u_ingress    port_data[80]/D
       0.9     4    3%  port s_axis_tdata   u_ingress    port_data[42]/D
       1.0     4    4%  port s_axis_tdata   u_ingress    port_data[85]/D
       1.2     4    3%  port s_axis_tdata   u_ingress    port_data[69]/D
       1.3     4    3%  port s_axis_tdata   u_ingress    port_data[88]/D
       1.3     4    3%  port s_axis_tdata   u_ingress    port_data[82]/D
       1.7     4    6%  port s_axis_tdata   u_ingress    port_data[78]/D

What limits each class:

- Replicator to egress select (100 of the 523 worst setup endpoints,
  depth 8 to 11, 18% wire): one select register fans out to the 128
  bits of the egress multiplexer through buffer trees of 30 to 60 loads
  over 70 um, whose routed wire costs more than estimated. It lost
  13.5 to 20.9 ps from global route to the routed block in runs 008 to 010.
- Adder lanes (13 to 27 endpoints a lane, depth 11 to 18, 2 to 8% wire):
  logic depth of the FP32 alignment and sum, with little wire.
- Ingress port hold (107 endpoints within the worst 518, depth 4 to 5):
  a zero minimum input delay against a clock that arrives at the ingress
  registers about 470 ps after the port at SS. The repair's +3 ps target
  on the flow's parasitics left two endpoints 0.1 and 0.6 ps short.
- Hold buffers: 3,086 in the ECO database (``make hold-buffers``): 3,067
  end at functional pins, 15 at scan SI pins and 4 at SRAM inputs,
  against 3,500 budgeted and none planned at an SRAM.

7. Not run or left open
=======================

- The ECO's slew repair without wire parasitics (section 4) is not yet
  fixed; the next ECO gives it global route parasitics for new nets.
- Clock slew on four bank register clock pins (62.9 ps at TT) is new in
  this run, with the new grid and the same tree as run 009; its cause
  has not been traced.
- The stage margins need a setup repair at placement and about 35 ps
  after the tree; neither has been run.
- Four hold buffers end at SRAM inputs, as in runs 008 and 009.
