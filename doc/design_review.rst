.. ==================================================================
.. design_review.rst : plan review findings and their coverage
.. ==================================================================

==========================
Push aggregator review
==========================

1. Method
=========

The plan was reviewed against the requirements before design work, in
three passes that each had only the requirements and the plan: ordinary
operation, limits and mode changes, and the budgets. A second reading of
the plan found three more cases (S1 to S3). Each finding came with a worked
failing case. The tables below give the case, its severity, the fix and
the test or run that covers it. A run named here is a testbench run
(``+test=NAME`` of ``tb/agg_tb.sv``), a Murphi model of ``make model``, or a
flow check of the flow scripts.

2. First review
===============

The eleven findings of the first review are listed below.

=====  ========  ===============================================  ================================================  ===================================================
Id     Severity  Failing case                                     Fix                                               Covered by
=====  ========  ===============================================  ================================================  ===================================================
R1     high      Two row buffer entries held from header to last  Three entries, cut-through first copy, entry      ``rates`` (W = S = 1, 2, 8) and ``workload``
                 copy. At W = S = 2 the third header waits 8      freed on the edge after its last beat             (W = S = 4): 1000 ingress beats per 1000 cycles
                 cycles, so the ingress runs at 82%.                                                                in every window, no idle egress cycle
R2     high      ``rst_n`` after a header and four data beats:    ``rst_n`` is the ARESETn of both streams, so      ``reset_core``: reset in mid-packet on ingress,
                 the unreset parser presents beat 4, which the    the parser and scheduler restart with the block   egress and both, access in the first ready
                 block decodes as a header.                                                                         cycle after the sweep; ``reset_both``
R3     high      Each via stack to M8 puts an M7 landing across   Every M7 grid shape at minimum width on free      ``scripts/check_m7_reservation.py`` on the
                 two or three reserved tracks, because the grid   tracks at a fixed phase; router tracks only on    layout; seen failing on a copy with its straps
                 generator ignores routing blockages.             free phases, obstructions before routing          moved onto reserved tracks; passes on the
                                                                                                                    routed blocks of runs 005, 008, 009, 010, 011
                                                                                                                    and 012
R4     high      Flat 50 ps SRAM hold at FF leaves each of the    SRAM clock pins on their own leaf buffers about   Run 004/005: SRAMs 28 to 37 ps early at FF, no
                 1,251 SRAM inputs about 23 ps short, with no     35 ps early, 3,500 cells budgeted for hold        hold buffer at an SRAM input; on run 005's
                 cells planned for it.                                                                              routed block the hold misses at FF were 104 SI
                                                                                                                    pins and one D pin, none at an SRAM (OpenSTA
                                                                                                                    with its SPEF); 10,451 hold buffers with shift
                                                                                                                    paths in (budget missed). Run 006: 1,744 at
                                                                                                                    global route, chains stitched along the tree.
                                                                                                                    Run 008: 2,623 after the tree and 66 at global
                                                                                                                    route (2,689, within budget), 4 at SRAM inputs;
                                                                                                                    its routed block met hold at FF after the ECO
                                                                                                                    (+1.1 ps at sign-off, 4 more buffers). Run 009:
                                                                                                                    2,828 after the tree and 153 at global route
                                                                                                                    (2,981), 4 at SRAM inputs, 70 in the ECO; hold
                                                                                                                    +3.0 ps at FF at sign-off. Run 010: 3,086 in the
                                                                                                                    ECO database (``make hold-buffers``), 3,067
                                                                                                                    functional, 15 shift, 4 at SRAM inputs (a
                                                                                                                    miss); hold -0.6 ps at FF on one ingress port
                                                                                                                    path (open). Run 011: 1,923 after the tree and
                                                                                                                    619 at global route, none at an SRAM input (the
                                                                                                                    SRAMs hung after the leaf repair); the ECO
                                                                                                                    removed two SRAM clock delay buffers in place of
                                                                                                                    hold buffers; 2,711 in the final ECO
                                                                                                                    database, 2,689 functional, 22 shift, none at an
                                                                                                                    SRAM input; hold +5.1 ps at FF at sign-off. Run
                                                                                                                    012 (signed off): 1,331 after the tree and 397
                                                                                                                    at global route, none at an SRAM input; 2,554 in
                                                                                                                    the final ECO database, 2,538 functional, 16
                                                                                                                    shift, none at an SRAM input; hold +3.1 ps at FF
                                                                                                                    at sign-off. Counted by every combinational
                                                                                                                    path into an SRAM input (plan 7.2), run 012
                                                                                                                    holds 16 at bank 1's upper SRAM from the tree
                                                                                                                    on and run 013 none (``make hold-buffers``, an
                                                                                                                    own check of ``make signoff``)
R5     medium    A forwarded-sum input can never be selected,     Operand select of the four banks' data or -0,     ``hot`` (hot rows at 9 to 12 cycle spacing, exact
                 because the write always lands before the next   with an assertion that no word is read before     sums) with the tracker assertion on;
                 read of the same word.                           its write; no forwarding                          ``bank_pipeline.m``
R6     medium    With LANES = 6 a beat takes two passes, so the   LANES is 8 or 4 only                              ``workload`` prints ``FIGURE lanes`` and checks
                 rate is 0.5, not 0.75, beats a cycle.                                                              the rate equals LANES/8
R7     medium    A collision beat of -0 added to +0 gives +0;     Collision beats bypass the array; the new-round   ``specials``: collisions and first pushes with -0,
                 a signalling NaN is quieted; first pushes and    operand and flush beats are -0; NaN rule in the   NaNs with payloads, infinities and subnormals,
                 flushes lose -0 alike.                           specification                                     bit for bit
R8     medium    W lowered from 8 to 4 at count 5: the count      Complete when the count is at least W; a write    ``hot``: W lowered below a live count, raised
                 never equals W again, and a hot row never        of 0 is taken as 1                                mid-round, writes of 0 and 100 (TC1, TC2)
                 times out.
R9     medium    The core counted both edges of a toggle, so a    A level that rises at the prescaler wrap and      ``reset_tick``: ``tmo_rst_n`` in each phase of the
                 timeout-domain reset while it was high added a   falls at half count; rising edges counted; the    tick crossing with a slot one tick from expiry
                 tick.                                            reset clears the level
R10    medium    South-tier banks at R0/MY put the read-data      South tier at R180 (left) and MX (right)          ``scripts/check_floorplan.py`` (orientation) and
                 pins 47 to 84 um from the band, about 25 mm of                                                     the read-data wire length of run 012's
                 extra wire on the busiest buses.                                                                   placement: 10.9 um a net north, 16.3 um south
                                                                                                                    (``scripts/placement_report.py``)
R11    medium    The middle band is about 72% full at its         Tiers toward the west, east margin for the row    Placement density map of run 012
                 centre and east before growth, while the         buffer, array allowed into the central gaps,      (``runs/012_density.png``); region density
                 channels are at 17%.                             halos of about 2 um                               limits in ``scripts/check_floorplan.py``
=====  ========  ===============================================  ================================================  ===================================================

3. Second review
================

The second reading found the three cases below. S1 and S2 were faults of
the plan, fixed in the design. S3 was a claim of the plan that does not
hold, replaced in the specification by the real bound.

=====  ========  ===============================================  ================================================  ===================================================
Id     Severity  Failing case                                     Fix                                               Covered by
=====  ========  ===============================================  ================================================  ===================================================
S1     high      A completed row with an empty bitmap has no      A zero bitmap means no copies; the entry is       ``ordering``: empty groups by completion and by
                 copy and no last beat, so it never frees its     freed once the row's eighth beat is written       flush, several in a row, with the sink stopped
                 entry; three such rows hang the block.                                                             (TC4); ``slot_protocol.m`` (row buffer drains)
S2     medium    A bitmap write accepted while a completed row    The bitmap is read at the completing or flush     ``ordering``: bitmap writes behind rows held by
                 waits under backpressure changes that row's      header and stored with the row                    backpressure, a bitmap narrowed between two
                 destinations.                                                                                      waiting results (TC10)
S3     medium    With W = S = 4 and every worker pushing rows in  The specification states the bound (consecutive   ``ordering``: bunched completions deliver every
                 the same order, a whole pass completes at once   completions at least 9S cycles apart); the        row correctly; ``workload`` and ``rates`` use the
                 and the ingress runs at about 570 beats per      sustained workload uses the staggered order       staggered order at full rate
                 1000 cycles.                                     of interface 8.1
=====  ========  ===============================================  ================================================  ===================================================

4. Speed grade review
=====================

The plan of the 1.1 GHz grade ``agg_1g1`` (flow variant ``g1100``) was
reviewed against the 1.0 GHz block's run 012. Its five findings are listed
below. A finding whose run has not been made yet says so in the last
column.

=====  ========  ===============================================  ================================================  ===================================================
Id     Severity  Failing case                                     Fix                                               Covered by
=====  ========  ===============================================  ================================================  ===================================================
G1     high      Run 012's stages read +1, -48, -52 and -50 ps    About 90 ps gained at global route, so that the   Plan section 9 on run 012's databases: +1.4, -47.9,
                 at 0.909 ns, and global route to routed has      grade's own stage margin table holds, not only    -51.8 and -50.1 ps. Run g104's routed block read
                 lost up to 21 ps, so a budget of the 50 ps       sign-off                                          -3.7 ps before the ECO against the grade's table
                 that sign-off lacks fails the grade's own                                                          (10 ps), on the tracker-to-row-buffer paths. Run
                 stage table.                                                                                       g105, with that class's repair margin and the
                                                                                                                    grade's own layer RC, meets the table at every
                                                                                                                    stage (+70.8, +36.6, +38.0 and +34.4 ps) and signs
                                                                                                                    off at +34.5 ps with SIGNOFF PASS
G2     high      ``m_axis_tvalid`` is gated by the reset flop on  A reset flop near the egress edge, clocked        Runs g102 and g103 at global route: 310.1 and 309.2
                 the south edge, 23 ps over the egress budget     within about 20 ps of the mean at SS by the       ps against 379 ps from the balanced tree, reset
                 at 0.909 ns, and the port skew limit tightens    tree itself                                       flops 23.9 and 22.6 ps after the mean. No copy was
                 to 45.5 ps.                                                                                        built, since a copy of the synchronizer's last
                                                                                                                    stage breaks the crossing rule. Signed off from the
                                                                                                                    tree alone: ``m_axis_tvalid`` +68.0 ps in run g104
                                                                                                                    and +67.3 ps in run g105, port skew 21.4 and 22.1
                                                                                                                    ps at SS, no leaf copy planned by either ECO
G3     medium    Cutting the trunk gains no setup under           The gain taken below the split points (spread,    Run g102: spread 80.5 ps at SS (g101: 169.5), unit
                 reconvergence pessimism removal and can leave    branch slew), the grade's insertion published     means within 10.4 ps, SRAMs 27.7 to 48.4 ps ahead
                 no tree level early enough for SRAM hold.        at each corner, an SRAM clock level kept about    at FF, 935 hold buffers at the tree and none at an
                                                                  35 ps ahead                                       SRAM input by the cone count (g101: 112). Run g105:
                                                                                                                    1,409 hold buffers signed off, none at an SRAM
                                                                                                                    input; its insertion at SS, TT and FF is published
                                                                                                                    in doc/integration.rst section 9 (mean 443.2, 335.5
                                                                                                                    and 274.1 ps)
G4     high      Grade settings in the shared platform or         Every grade setting behind ``g1100``              ``make -n`` against run 014's build reads synthesis
                 scripts change what the 1.0 GHz block reads,     (``flow/g1100``, ``constraints/g1100``); at the   to global route as kept at 93bf9a5 and 67371ca, and
                 so it no longer rebuilds to its views.           tag the block's stage inputs equal release 1.1's  every stage to the last ECO round at e510b4a,
                                                                                                                    fde3773 and 390f800, whose set-up writes the
                                                                                                                    block's platform files byte for byte as before.
                                                                                                                    ``signoff run signoff/agg.toml --release`` on run
                                                                                                                    014's database gave SIGNOFF PASS, 31 checks, at
                                                                                                                    390f800 and at release 1.2's a50f316, where
                                                                                                                    ``make -n`` in run 014's clone reads every stage as
                                                                                                                    kept. Run g106 rebuilt the grade from a clean clone
                                                                                                                    for release 1.2 (SIGNOFF PASS, ``rebuilt`` 10 of 10),
                                                                                                                    and run g107 from a clean clone of a50f316 itself
                                                                                                                    (SIGNOFF PASS, ``rebuilt`` 10 of 10, ``--release``
                                                                                                                    PASS), with every stamp equal to run g106's.
                                                                                                                    Commit 8c16290 pointed the block at ``flow/block``
                                                                                                                    and broke this rule (runs 015 and 016); e74cbe0
                                                                                                                    restored release 1.2's stage inputs, and run 017, a
                                                                                                                    clean clone of e74cbe0, rebuilt run 014's databases
                                                                                                                    byte for byte through the clock tree, with run
                                                                                                                    014's figures at global route and run 014's routed
                                                                                                                    DEF before the ECO; run 018, a clean clone of
                                                                                                                    2098b89 with the same stage inputs, gave the same
                                                                                                                    and went on to SIGNOFF PASS (31 checks, ``rebuilt``
                                                                                                                    10 of 10, ``record`` 21 of 21, ``--release`` PASS),
                                                                                                                    with run 014's signed-off DEF, netlist, GDS and
                                                                                                                    SPEF
G5     medium    An RTL change signed off in both grades would    A grade-only change is a patch that the           No RTL change so far; runs g101 to g107 build the
                 re-release the 1.0 GHz block from other RTL.     ``g1100`` build applies to a copy, with the       frozen RTL of 65a84e5
                                                                  locked testbench unchanged
=====  ========  ===============================================  ================================================  ===================================================
