.. ==================================================================
.. 001_trial_synthesis.rst : first synthesis and the lane count
.. ==================================================================

==============================
Run 001: trial synthesis
==============================

The full-size RTL of commit 6537f87 was synthesised by the flow's Yosys
step (``make flow-synth``: read_slang, ABC speed script at 1000 ps, LVT,
RVT and SLVT cells at SS, DFFHQx4 barred) twice, once with ``LANES`` = 8 and
once with ``LANES`` = 4 in a build copy of ``agg_pkg.sv``. Nothing else
differed. Logic cells leave out buffers and tie cells, as the sign-off
size check counts them. The ten macros are counted in all cells.

=========================  ===========  ===========
Figure                     LANES = 8    LANES = 4
=========================  ===========  ===========
all cells                  39,797       30,327
logic cells                37,032       28,145
buffers and ties           2,765        2,182
flip-flops                 10,266       8,623
clock gates                56           57
standard-cell area (um2)   5,821        4,628
macro area (um2)           12,040       12,040
=========================  ===========  ===========

The requirement is 8 or 4 lanes, whichever brings the count nearer 50,000.
Eight lanes are 10,203 cells short of it and four lanes 19,673 short, so
``LANES`` stays at 8. The scan swap, clock tree, hold buffers and timing
repair add cells after synthesis (the plan budgets about 6,000), which
brings the block nearer the estimate. No function was added or removed to
reach a number.

The flop count, 10,266, is close to the plan's 9,000 scan flops. The
standard-cell area is 5,821 um2 before the scan swap, against the plan's
7,300 um2 estimate for scan flops and other cells together.
