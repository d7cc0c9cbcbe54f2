.. ==================================================================
.. 016_spare_cells.rst : spare cells and enable trees, to global route
.. ==================================================================

==========================================================================
Runs 015 and 016: spare cells and enable trees, to global route
==========================================================================

Runs 015 and 016 built the 1.0 GHz block at commit 8c16290 with the
settings of ``flow/block``: spare-cell clusters placed after global
placement, the grade's tree step, and the issue control's enable repeater
chains rebuilt as trees before global route. Both stopped at global
route. Neither was routed or signed off, and commit e74cbe0 returned the
block's stage inputs to release 1.1's, so the method is not part of the
build (``flow/block/README.rst``). The build folders were on a machine
that has since been replaced; the figures below were read from the stage
reports and logs during the runs on 2026-12-28, and the placement picture
is the one file kept.

1. Method
=========

=========================  ==================================================================
Step                       Setting or script in ``flow/block``
=========================  ==================================================================
spare cells                ``spare_cells.tcl`` after global placement: one cluster per 800
                           um2 of rows, and more wherever a register lies farther than
                           18 um from one; each cluster holds two inverters, a buffer,
                           NAND2, NOR2, AOI22, OAI22, XOR2, AO22, two scan flops on
                           ``clk`` and a tie cell; the flops are stitched into the chains
clock tree                 the grade's ``flow/g1100/cts_balance.tcl``: branch slew 50 ps,
                           groups balanced to 8 ps on the block's mean, no gate delays
enable trees               ``enable_tree.tcl`` before global route, beside the grade's
                           egress select tree
=========================  ==================================================================

The placement of run 016 held 47 clusters (23 by area, 24 by reach),
564 cells and 94 spare flops on the chains, with 10,500 flops on ``clk``.
The farthest register lay 19.34 um from a cluster
(``u_multicast.u_egress.m_axis_tdata[71]``), so the 18 um reach held
only at the cluster centres. The enable step rebuilt two nets, 300 loads,
removing 16 repeaters for 32 leaf buffers.

.. image:: 016_placed.png
   :width: 45%

``runs/016_placed.png``: run 016 after detailed placement (``make
flow-image``).

2. Stages
=========

Run 015 is variant ``nospare`` (``AGG_SPARE_CELLS=0``, 6 threads) and run
016 the committed settings (8 threads). Setup is at SS and hold at FF,
in ps, from the flow's stage reports. Hold buffers are the ``hold*``
instances of the stage's database.

=========================  ==========  ==========
Figure                     Run 015     Run 016
=========================  ==========  ==========
setup after the tree       +38.1       +38.7
setup at global route      +38.6       +38.2
hold at global route       +5.0        +5.0
overflow at global route   0           0
hold buffers, tree         1,049       1,449
hold buffers, global rt.   1,552       2,265
at an SRAM input           0           0
clock insertion spread     75.6        109.4
=========================  ==========  ==========

Run 014, release 1.1, had 1,976 hold buffers after its ECO. The method
aimed at 1,500 and missed it in both runs. In run 016, ten groups
arrived 27 to 32 ps late after balancing: the balance step moves a
group's tap onto its clock gate's clock pin, and the leaf repair that
follows it puts a buffer in front of that pin (for example
``u_tracker.u_wb_gate``, 420.2 to 452.0 ps). Of run 016's hold buffers
at global route, 931 end in ``u_tracker`` and 606 in ``u_ingress``.

3. Trials from run 016's placement
==================================

==========  ===============================================  ==========  ============
Trial       Change                                           Setup GRT   Hold buffers
==========  ===============================================  ==========  ============
m50         setup slack margin 50 ps in repair               +52.1       2,057, one at
                                                                         an SRAM input
rb          late groups behind leaf buffers rebalanced       +39.1       2,381
==========  ===============================================  ==========  ============

Neither trial met the hold-buffer aim, and neither was kept.

4. Detailed route
=================

Run 016's detailed route started at 09:45 UTC and was in its third
iteration when all runs on the machine stopped at about 11:02 UTC; no
routed figure exists.
