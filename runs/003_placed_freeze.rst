.. ==================================================================
.. 003_placed_freeze.rst : placement at RTL freeze
.. ==================================================================

===================================
Run 003: placement at RTL freeze
===================================

This run placed the RTL of commit 65a84e5, the RTL that is frozen, with the
outline that is fixed from it. It was made with ``make flow-place
flow-check flow-triage flow-image`` at 4 threads, and a second run from the
frozen settings gave the identical database.

1. Changes from run 002
=======================

Run 002 (commit 6537f87 with the first flow) placed at +4.1 ps, and its
worst 354 paths all ran from the tracker's WB register through rounding
into the 27 row buffer words, each bit fanning out to 24 loads. The rounded
beat is now registered once before the words (commit 65a84e5). The egress
ready input now loads 147 registers instead of 290. Run 002 also had a
1.41:1 outline, because the two bank tiers with 20 um channels and gaps fix
the width at 154 um. The channels and gaps are now 18 um, which gives the
specification's 1.5:1 at 54% utilisation.

2. Results
==========

The figures below are from the flow's own reports at the SS corner, with
ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of uncertainty.

=============================  ===================  ===================
Figure                         Run 002              Run 003
=============================  ===================  ===================
setup WNS (ps)                 +4.1                 +56.4
setup TNS (ps)                 0                    0
paths within 100 ps            484                  151
core (um)                      154.008 x 217.890    149.688 x 224.370
aspect                         1.41                 1.50
starting utilisation           54.0%                54.0%
placed utilisation             58%                  57.6%
cells placed, taps left out    49,711               49,695
SLVT share of instances        6.8%                 4.1%
=============================  ===================  ===================

The worst path groups of run 003 are listed below, from
``flow/scripts/triage.py``.

::

    from unit                   to unit                   paths  worst (ps)
    u_reset_core                port m_axis_tvalid            1        56.4
    u_tracker.u_operand_select  u_array.g_lane[7]             6        62.1
    u_multicast.u_replicator    u_multicast.u_replicator      7        68.4
    u_tracker                   u_multicast.u_row_buffer      4        71.2

3. Floorplan figures
====================

``scripts/check_floorplan.py`` passed: 16 chains (693 or 694 flops in each
``clk`` chain, 8 in the ``tmo_clk`` chain), macro orientations, pin sides,
layers and region densities. The densities were 51.6% at the band centre,
53.6% at the band east, 28.7% to 51.9% in the channels, 37.1% and 46.3% in
the central gaps and 14.9% and 26.5% in the east margins, against limits of
70% (75% in the gaps).

The bank read-data nets (review finding R10), measured as half-perimeter
length by ``scripts/placement_report.py``, are given below. Both tiers'
``rd_out`` pins lie next to the middle band. With the south tier at R0 and
MY, its pins would lie about 47 um further away, adding about 24 mm over
its 512 nets.

=======  ======  ===================  ===============
Tier     Nets    Half-perimeter (um)  Per net (um)
=======  ======  ===================  ===============
north    512     5,702                11.1
south    512     8,495                16.6
=======  ======  ===================  ===============

The placement density map (review finding R11) is ``003_density.png``:
bins of 5 um, white empty, black full, macros blue. Its peak bin reads
108% because each cell is counted in the bin of its centre.

4. Not checked
==============

Hold, the clock tree, routing and IR drop are not judged at this stage.
