.. ==================================================================
.. 007_calibrated_grt.rst : calibrated layer RC, to global route
.. ==================================================================

===================================================
Run 007: calibrated layer RC, to global route only
===================================================

Run 007 rebuilt the block from synthesis with the flow of commit 2ed8c24:
the layer RC of ``flow/tech/layer_rc.tsv`` calibrated on run 005's routed
block, clock leaf clusters of at most 20 um, and buffers on the scan ports
(``make platform && make flow-grt``, 8 threads, from an empty build
folder). It stopped at global route by plan.

======================  ===========  ============
Figure                  Clock tree   Global route
======================  ===========  ============
Setup WNS, SS           +6.7 ps      -0.2 ps
Hold WNS, FF            +3.0 ps      +4.9 ps
Hold buffers            2,635        179
Scan port buffers       29           \-
Overflow (router)       \-           0
======================  ===========  ============

The register clock spread at SS was 129 ps (109 ps in ``exp6``), and four
hold buffers went to SRAM inputs. Run 007 used the scan restitch that
moved port buffers with functional loads (runs/006, section 4), so its
netlist has the same fault, and it is to be run again from the clock tree
with ebf08c8 before any detailed routing.
