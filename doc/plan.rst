.. ==================================================================
.. plan.rst : push aggregator architecture, floorplan and budgets
.. ==================================================================

=====================
Push aggregator plan
=====================

1. Design overview
==================

The push aggregator ``agg_top`` is one of the four parameter-server aggregators of the
recommendation-training NIC, one for each 100G port. It is built flat on ASAP7 as level ``agg``
and closes at 1.0 GHz with about 50,000 standard cells and ten SRAM macros. Ports, packets,
registers, arithmetic and resets are specified in the interface specification
(doc/interface.rst).

A push is hashed to one of 128 slots in the key directory. Each of its eight data beats is
converted to FP32 and added, lane by lane, into the slot's partial sum, which is kept in four
banks with beat j in bank j mod 4. When the push count reaches the worker count, the sum is
rounded to BF16 and sent once for every set bit of the group's subscriber bitmap. With eight
adder lanes (``LANES`` = 8) the block accepts one ingress beat every cycle, which is one push
every 9 cycles.

2. Units
========

The units are listed below with their instances in ``agg_top``. Every unit is at full size from
the first synthesis, and the cell counts are estimates.

========================  ==========================  ==========================================================  ======
Unit                      Instance                    Function                                                    Cells
========================  ==========================  ==========================================================  ======
ingress                   ``u_ingress``               skid register, framing, decode, hash, flush-row insertion   1,500
directory                 ``u_directory``             SRAM port, hit, allocation, collision, count, completion    2,000
timeout                   ``u_timeout``               tick prescaler and synchronizer, tick counter, scanner      1,000
bank port (four)          ``g_bank[k].u_bank_port``   request and read-data registers, write buffer, SRAM pair    6,000
hazard tracker            ``u_tracker``               in-flight table, operand select, collision bypass           2,500
adder array               ``u_array``                 ``LANES`` BF16-into-FP32 lanes, three stages                21,000
rounding and row buffer   ``u_multicast``             FP32 to BF16 rounding, three row entries                    10,000
multicast replicator      ``u_multicast``             bitmap SRAM port, next-set-bit search, copy sequencing      2,000
egress                    ``u_multicast``             header build, output register stage, status reply           1,500
configuration and status  ``u_config``                registers and event counters                                1,000
scan and clock gates                                  scan flops, clock gates, setup repair                       2,500
hold repair                                           SRAM inputs at FF, scan shift paths                         3,500
total                                                                                                             54,500
========================  ==========================  ==========================================================  ======

3. Pipeline
===========

3.1 Stages
----------

A data beat passes through the stages below. Edge e0 is the edge at which the bank SRAM samples
the read address, and each edge loads the stage's register.

=========  ==========  ======================================================================
Stage      Edge        Register loaded
=========  ==========  ======================================================================
IG         e-2         ingress skid register at the west pins
RD         e-1         bank read request in the bank's channel, address {slot, beat[2]}
BR         e0          bank SRAM samples the address
RQ         e1          SRAM read data in the bank's channel
OS         e2          operand select at the array, one bank's RQ or FP32 -0 (0x80000000)
A1 to A3   e3 to e5    FP32 addition in three stages
WB         e6          sum, sent to the bank channels and to rounding
BW         e7 or e8    SRAM write, at e8 from the write buffer when a read holds the port
=========  ==========  ======================================================================

A bank word is read at e0 and written at e7, a loop of 7 cycles that includes the SRAM read and
the registered read data. When a read holds the single port at e7, the write waits in the write
buffer and lands at e8. The loop is therefore at most 8 cycles against the limit of 9, which
leaves one stage for a transport register. Reads of one bank are at least 4 cycles apart,
because beat j always goes to bank j mod 4, so a write is deferred at most once.

3.2 Operand select
------------------

A push occupies at least 9 ingress cycles, short pushes being padded. A bank word, which belongs
to one slot and one beat, is therefore read again no earlier than 9 cycles after its previous
read, while the write from that read lands 7 or 8 cycles after it. The write is at least one
cycle ahead of the next read, and the SRAM itself passes the sum to the next push of a hot row.
A forwarded-sum input could never be selected and is not built (review finding R5). The operand
select has five inputs: the RQ register of each bank and FP32 -0 for the first push of a round.
With ``LANES`` = 4 the spacing doubles to 18 cycles.

The hazard tracker holds the slot, beat and new-round flag of every beat between RD and BW. It
drives the operand select, suppresses the bank writes of a collision, and asserts that no word
is read while a write to it is pending, which the pipeline model of 8.1 also checks. That model
shows more margin than the loop count suggests. The plain write may move from e7 to e8, with the
buffered write at e9, and no read still sees a stale word. A forwarded input from the write
buffer, ranked below the new-round zero, is needed only if the plain write moves to e9 or later.
The write buffer is used only when a row header follows the one before by exactly 11 cycles.

3.3 Directory and row buffer
----------------------------

The directory entry of a push is read at its header and written back at most 4 cycles later.
The next header's read comes at least 9 cycles after, so the write-back must land within 8 cycles
of its read, or it meets that read on the single port.
Only push and flush-row headers use the directory, at least 9 cycles apart, so each reads the
count left by the one before without a bypass. The timeout scanner reads in idle directory
cycles, and an entry that it reads just before a write-back may be stale, which is harmless
because a flush row checks expiry again at its own access.

A push that neither completes nor collides releases its row buffer entry about 3 cycles after
its header. An entry that holds a row of S copies is held for 14 + 9S cycles from its header,
as measured on the testbench at S = 1, 2 and 4. The rounded beat is registered once before it
is written into the entry, and the first copy starts once the header and first beat are in the
entry, so the first 14 cycles are the pipeline from the header to the first egress beat.

Section 3.6 (Row buffer) of the interface specification states that the ingress is sustained
when consecutive completions are at least 9S cycles apart. At a completing header the two
latest completed rows are then at least 9S and 18S cycles old, and any older row, at least 27S
cycles old, has been released, since 14 + 9S < 27S for every S of 1 or more. At most two
entries are held and the third is free, where two entries would starve the ingress (review
finding R1). For S = 1 the margin is 4 cycles (an entry busy 23 of every 27 cycles), which the
``rates`` run at W = S = 1 checks.

Completions closer than 9S cycles queue on the egress, which carries S times the ingress data,
and the ingress waits until all but two rows have drained. A whole pass completes at once when
every worker pushes the rows in the same key order, so the sustained workload uses the staggered
order of section 8.1 (Sustained workload order) of the interface specification, which completes
one row in every W pushes and meets the bound whenever S is at most W.

4. Memories
===========

The ten macros are the kit's fake SRAMs, each behind its own wrapper. All are single-ported with
one clock and have their signal pins on one edge, on M4.

==================  =====  ===============  =============  ===========================================================
Use                 Count  Kit macro        Size (um)      Organisation
==================  =====  ===============  =============  ===========================================================
key directory       1      fakeram7_128x64  16.72 x 21.60  one 64-bit entry a slot (valid, key, count, group, stamp)
partial-sum banks   8      fakeram_256x128  16.72 x 84.00  bank k is a lo and hi pair, 256 words of 256 bits, word
                                                           {slot, beat[2]} for beats k and k + 4, lanes 0 to 3 in lo
subscriber bitmaps  1      fakeram_256x64   16.72 x 42.00  one 64-bit bitmap for each of 256 groups
==================  =====  ===============  =============  ===========================================================

Read data is valid on the cycle after a read and is used only then. A write replaces the
addressed word, and a read returns the word as it was before the edge. The initialization sweep
of section 7.1 (Core reset) of the interface specification writes the directory and the bitmap
SRAM in parallel. The banks are not cleared, because the first push of a round adds into -0 and
never uses the stored sum.

The kit provides only a black box for ``fakeram7_128x64``, and its models of the other two
macros OR the write data into the stored word. The project therefore has its own behavioural
models of all three in tb/macros, with the kit's module and pin names. The macros' Liberty is
typical only, with a clock-to-output of 218 ps and a setup and hold of 50 ps on every input,
used at every corner with a 10% derate. Figures that rest on it (SRAM path slack, hold at FF,
macro power) are estimates.

5. Clocks, resets and test
==========================

5.1 Clocks
----------

``clk`` has a period of 1.0 ns in mode ``func`` and 5.0 ns in mode ``shift``, and clocks every
register except the tick prescaler. ``tmo_clk`` has 10.0 ns in ``func`` and 5.0 ns in ``shift``,
and is asynchronous to ``clk``. Both carry 30 ps of setup and 8 ps of hold uncertainty.

The tick level of section 6 (Clocks and timeout ticks) of the interface specification is high
for 500 ns and low for 500 ns. Each state lasts 500 ``clk`` cycles, so the two-flop synchronizer
``agg_sync2`` cannot miss an edge and no handshake is needed. A reset of ``tmo_clk`` alone
clears the level, which can delay a tick but never add one (review finding R9). The SDC bounds
the crossing by a maximum delay with no hold check.

The tree builder leaves some leaf buffers far from their registers: in run 007 a leaf of a row
buffer word stood 70 um from its seven registers, and an adder-array register hung on a net
spanning 70 x 80 um. Sign-off allows 60 ps of slew at a register clock pin at the typical
corner, and runs 005 and 006 missed it there (84.9 and 129 ps). After the tree,
``flow/scripts/clock_leaf_repair.tcl`` moves every leaf buffer whose loads are all registers to
the median of their clock pins, which keeps the number of stages, and puts a buffer beside any
pins still over 45 ps at the slow corner on placement parasitics. On run 007's tree it took
269 pins over 45 ps (worst 98.0 ps) to none with 35 buffers moved and 16 added. Clock gates'
CLK pins, which are clock pins of the tree too, are judged with the registers.

Placement parasitics cannot see a detour. In run 010 one leaf of four bank registers hung
23 um from its buffer, beside one of the tree builder's dummy loads (``clkload*``, an
inverter with its output open), which kept the buffer from moving; it read 20.6 ps at the slow
corner on placement parasitics, 62.3 ps on global route parasitics, and 62.9 ps at the typical
corner at sign-off, where its route ran 85 um for a span of 31 um (run 010, section 6). The
repair therefore moves a buffer with its dummy loads, and runs again after global routing on
the router's parasitics (``flow/scripts/grt_post.tcl``), where moved and added buffers are
legalised, their nets routed again and timing repaired once more. In run 011 it took 283 pins
to none after the tree (45 buffers moved, 8 added) and 91 pins (worst 75.7 ps) to none after
global routing (15 moved, 16 added).

5.2 Resets
----------

Each domain has a reset synchronizer (``u_reset_core``, ``u_reset_tmo``) that asserts
asynchronously and releases on the second edge of its clock. Its two flops are the only ones
with an asynchronous reset. Other registers take the synchronized reset synchronously, because
the ASAP7 scan flops have no reset pin, and data registers that need no reset have none. The
core synchronizer's output also forces ``s_axis_tready`` and ``m_axis_tvalid`` low. ``rst_n`` is
the ARESETn of both streams, so the receive parser and the transmit scheduler are reset with the
block (review finding R2).

The minimum lengths of section 7 (Resets) of the interface specification are 16 ``clk`` and 4
``tmo_clk`` cycles. A synchronizer output falls as soon as its input does, and every register
with a reset clears at the first edge at which that level meets setup, the second at the latest.
The valid flags of all stages clear together, so no pipeline needs draining, and the forced
outputs hold both streams idle from the start. Two edges are needed in each domain, so 16 cycles
leave a wide margin and 4 a margin of two.

5.3 Scan
--------

Every flop except the four reset-synchronizer flops is on a scan chain, and no chain crosses
clocks. Chains 0 to 14 hold the ``clk`` flops, stitched by location with balanced lengths, and
chain 15 holds the tick prescaler on ``tmo_clk``. After global placement an odb script replaces
them with ``SDFHx*`` scan flops and stitches the chains. The ASAP7 ``SDFH`` has only a QN
output, so the data is inverted at every flop, and the scan shift simulation allows for it.
Clock gates are ``ICGx*`` cells behind ``agg_clock_gate``, with SE driven by ``scan_en``, on the
row buffer entries, the adder pipeline registers and the configuration registers.

Once the clock tree is built, the chains are stitched again (``flow/scripts/scan_reorder.tcl``).
The flops of each clock are ordered along one walk of its tree, taking the subtrees of each
node in falling order of mean clock arrival at the fast corner, and flops on one net by nearest
neighbour. The order is cut into that clock's chains, each keeping its length. Consecutive flops
then share most of their clock path, so that neither skew nor the on-chip variation of the
clock below the point where two branches part (the SDC's 5% derates, about 30 ps for branches
that part near the root) calls for hold buffers on the SI pins. In run 004, stitched by
location only, the shift paths took 8,491 of the 9,628 hold buffers. A chain still never ends
on a synchronizer's first stage. Where repair has put a buffer on a chain's last QN net that
also drives functional loads, the port moves and the buffer stays. The script records the
driver of every input pin other than SI before and after, and stops the flow if one changed;
run 006, before that guard, moved three such buffers and its layout failed equivalence.
A net that a moved port leaves keeps the port's name, and in the written netlist that name
joins it to the port bit; run 008's ``scan_out[0]`` net so fed a tracker multiplexer from the
new chain end, and its layout failed equivalence. Such nets are renamed ``<name>_internal``,
and the restitch stops if one is left.

From the clock tree on, the flow reads ``constraints/agg_flow.sdc``, in which ``scan_en`` is
free, so that repair buffers its net (over 10,000 SE pins), which run 004 left as one net.
``scan_en`` is static within each mode, and sign-off holds it at 0 in ``func`` and 1 in
``shift``, so the flow sets a false path from it and repair treats only its slew, capacitance
and fanout. Placement reads the functional SDC, in which ``scan_en`` is held at 0.

6. Floorplan
============

6.1 Outline and macros
----------------------

The core is about 156 um wide and 235 um high, near 1.5:1, with the long edges on the west and
east where the streams enter and leave. Its area follows from the estimate of 7.3 at 54%
utilisation, macros included. Two bank tiers of 84 um leave a middle band of about 67 um.
Across, two bank pairs of 53.4 um (16.72 + 20 + 16.72) and a central gap of 20 um take 127 um,
and the east margin 25 um, leaving about 4 um at the west edge.

The bank pairs form two tiers, so that the four read-data columns meet the adder array from
north and south. Banks 0 and 1 lie flush with the north edge, banks 2 and 3 with the south edge,
banks 0 and 2 to the west. The two SRAMs of a pair face each other across a channel of about
20 um. The kit macro has its signal pins on its west edge, ``rd_out`` in the lowest 37 um and
the clock at the top, and the orientations below bring the read pins of both tiers next to the
band (review finding R10).

==========  =======  ===============  ===============  ===================================
Tier        Banks    West macro (lo)  East macro (hi)  Read-data pins
==========  =======  ===============  ===============  ===================================
north       0, 1     MY               R0               lower end, next to the band
south       2, 3     R180             MX               upper end, next to the band
==========  =======  ===============  ===============  ===================================

With R0 and MY the south tier's read pins would lie 47 to 84 um from the band, adding about 25
mm of wire to the busiest buses. The directory SRAM sits at the west end of the band in MY and
the bitmap SRAM at the east end in R0, so that both face the data path. Halos are about 2 um,
because the platform's default of 10 um would leave no rows in a 20 um channel. A channel then
keeps about 16 um (59 rows) for its bank's request, read-data and write-buffer registers. The
central gap of each tier carries clock, reset and scan from the south edge and holds their
buffers, and the array may extend into it.

6.2 Regions and pins
--------------------

The middle band carries the data path from west to east: ingress, hash and directory control,
then the operand select and adder array between the bank channels, then rounding, the replicator
and egress. The tiers are moved west to leave an east margin of about 25 um beside banks 1 and
3, which holds the row buffer next to the egress pins. Without it the band would be filled to
over 70% at its centre and east (review finding R11). The floorplan check limits the density of
each region.

The 131 ingress pins are on the west edge and the 140 egress pins on the east edge, both within
the span of the middle band. The 37 clock, reset and scan pins are on the south edge in the
central gap. Macros, pins and regions are placed by scripts that find their objects by query.

6.3 Layers and power grid
-------------------------

Signals route on M1 to M7. M8 and M9 carry only the power mesh, whose M9 straps are the block's
supply pins. M7 is vertical, with track k at x = 0.016 + 0.064k um from the die origin. Every
third track, k = 2 mod 3 with centrelines at x = 0.144 + 0.192m um, is reserved for the NIC's
host-to-MAC buses and blocked for the router by the technology set-up. This takes about 810 of
the 2,440 M7 tracks over the block.

The grid runs from the M1 and M2 rails through straps on the lower layers to the M8 and M9 mesh,
and reaches the SRAMs' M4 supply pins from above. The grid generator ignores routing blockages,
so every M7 shape of the grid (via landings and any strap) is drawn at minimum width on free
tracks only (review finding R3). A check of the final layout fails on any block shape on M7 that
overlaps a reserved track.

Sign-off read a static drop of 2.49% on VDD and 2.50% on VSS in run 005, against the limit of
2.5%. The worst pin was the directory SRAM, which draws 4.3 mW at the west end of the middle
band. Its drop lay mostly in the upper grid. The M7 straps are 0.032 um wide (12.5 ohm/um) and
carried the current between M8 straps of one net 21.6 um apart, which took 5.1 of the 15.7 mV on
VDD and 6.5 of 15.7 mV on VSS. M6 to M8 with their vias took 11 mV on each net, the SRAM's M4
pins and the M5 straps over it about 4 mV, and the rails and the via stacks from M2 to M5 under
0.3 mV. The M8 straps are therefore at a pitch of 7.2 um, a third of the M9 pitch. This takes no
signal track, because M8 carries only the grid and the new M7 to M8 vias land on the existing M7
straps.

The table below gives sign-off's figures of run 005 and the drop estimated on the same layout
with the new pitch. The estimate is not a sign-off figure.

=====  ==================  ==================  ===================
Net    run 005, 21.6 um    estimate, 7.2 um    margin to 2.5%
=====  ==================  ==================  ===================
VDD    15.7 mV (2.49%)     7.3 mV (1.16%)      8.4 mV
VSS    15.7 mV (2.50%)     7.5 mV (1.19%)      8.3 mV
=====  ==================  ==================  ===================

The grid was rebuilt on that layout by ``scripts/grid_rebuild.tcl`` and read with sign-off's own
IR scripts of run 005, with the same cell and macro power. The rebuild with the earlier pitch
gives back 2.49% and 2.50% exactly. The new grid differs from the old one only on V7, M8 and V8,
so no signal layer gains a shape, but the routed signals were not checked against it. The flow's
KLayout deck on the grid's M6 to M9 shapes alone finds only V7.M8.AUX.2, on every V7 cut of the
old grid and the new one alike. No DRC of the whole layout was run with the new grid.

Measured at sign-off with the 7.2 um pitch: run 010 read 1.158% on VDD and 1.182% on VSS,
run 011 after its fourth ECO round 1.242% on VDD (7.82 mV, at a register leaf buffer on the west
edge) and 1.183% on VSS (7.45 mV, at the directory SRAM), and the signed-off layout (run 012)
1.157% on VDD (7.29 mV) and 1.181% on VSS (7.44 mV), both at the directory SRAM. Both are under
the 2.3% aimed at, with a margin of 8.5 and 8.3 mV to the 2.5% limit (15.75 mV).

6.4 RTL freeze and outline
--------------------------

The RTL is frozen at commit 65a84e5. Later RTL changes need a reason from a report, a review or
a failing test. The outline was fixed at the freeze from the measured area of that RTL (run 003
in ``runs/``), as listed below.

=============================  ==============================
Item                           Value
=============================  ==============================
die                            154.008 x 228.690 um
core                           149.688 x 224.370 um, 1.50:1
die area                       35,220 um2
core area                      33,585 um2
standard cells at synthesis    5,823 um2
macros                         12,299 um2
starting utilisation           54.0%
=============================  ==============================

The two bank tiers set the least core width: four banks of 16.72 um, two channels and a central
gap of 18 um each, the east margin of 25 um and a halo, 147.9 um in all, which fits the 149.7 um
that 1.5:1 gives.

7. Budgets
==========

7.1 Setup and ports
-------------------

The budget of one register stage at SS, 0.63 V, 100 C is derived below.

===================================================  =========
Item                                                 ns
===================================================  =========
clock period                                         1.000
setup uncertainty                                    -0.030
OCV, 5% of the remaining 0.970                       -0.049
flop clock-to-output and setup, about                -0.100
logic and wire in one stage                          0.821
===================================================  =========

The FP32 addition is therefore split into three stages of about 0.8 ns. An ingress input has
0.6 ns after its input delay of 0.4 ns, and 0.57 ns after the uncertainty, so the ingress skid
register takes the port with no logic in front of it, and ``s_axis_tready`` leaves a register
through the reset gate alone. An egress output has 0.5 ns after its output delay of 0.5 ns, so
it is driven straight from the egress output registers, and ``m_axis_tready`` feeds only the
egress output stage.

Timing repair after the clock tree aimed at 30 ps of setup slack (``SETUP_SLACK_MARGIN``) up to
run 010 and aims at 38 ps from run 011, so that the tree ends over its stage figure. From
global route to the routed block run 005 lost 1.3 ps and run 006 lost 7.7 ps on the path from the
tracker's beat register through the BF16 rounding to the row buffer's stage register (about
0.9 ns of logic and wire), which then missed sign-off by 0.7 and 6.4 ps. Runs 008 and 009 lost
20.9 and 17.3 ps, on the replicator's select fan-out into the egress select registers (depth 9
to 10, 16 to 20% of the delay in wire, nets of 30 to 60 loads behind BUFx5 and BUFx2). The ECO
on the routed block repairs setup to 10 ps, the routed block's stage figure, and hold to 5 ps,
so that it moves few cells. It reads sign-off's own extraction of the block it repairs, and
chooses the port reference register again on the routed parasitics (section 7.2).

The stage margin table (``flow/stage_margins.tsv``) gives the least setup slack of each stage
at SS. Each figure less the worst loss to the next stage measured in runs 004 to 012 still
meets the next stage's figure, as the table below shows. The placement figure went from +88 to
+89 ps with run 011, whose tree ended 54.1 ps under its placement. Run 012 lost 3.9 ps from the
tree to global route, more than the 3 ps that the tree's figure of +34 held, so the tree's
figure went to +35 ps and the placement's to +90 ps (90 less 54.1 leaves 35.9); run 012 met
both (+92.4 and +43.1 ps), as did run 011 (+93.9 and +39.8 ps).

===============  ======  ==============================================  ============
Stage            Figure  Worst loss to the next stage                    Next figure
===============  ======  ==============================================  ============
placement        +90     54.1 ps (run 011; 53 in 004, 49.3 in 012)       +35
clock tree       +35     3.9 ps (run 012; 3.0 in 008, 1.7 in 011)        +31
global route     +31     20.9 ps (run 008; 17.3 in 009, 6.1 in 011;      +10
                         run 012 gained 1.5 ps)
detailed route   +10     sign-off's reading of the same database         0
===============  ======  ==============================================  ============

Runs 009 and 010 met the detailed-route figure (+13.0 and +16.6 ps) and missed the others
(+66.1, +31.5 and +30.3 ps in run 010). From run 011 the placement repairs setup to 95 ps
before detailed placement (``flow/scripts/place_repair.tcl``) and the tree's repair aims at
38 ps. Run 011 ended placement at +93.9 ps, the tree at +39.8, global route at +38.1 and the
routed block at +32.0 ps before any ECO, each over its figure; run 012 (a clean clone, ``make
signoff``) at +92.4, +43.1, +39.2 and +40.7 ps.

7.2 Hold
--------

The SRAM Liberty gives every input a hold time of 50 ps, which applies unchanged at FF. With
8 ps of hold uncertainty an input needs its data to change no earlier than 58 ps after the SRAM
clock, and a launch from a register arrives at about 35 ps, 23 ps short with a balanced clock.
There are 1,251 such inputs (138 on each bank macro, 73 on the directory and 74 on the bitmap
SRAM), too many to repair with buffers. The SRAM clock pins are therefore driven from their own
leaf buffers, added after the clock tree is built, so that they arrive about 35 ps ahead of the
launching registers, which leaves a hold margin of about 12 ps (review finding R4). The paths
into the SRAMs lose those 35 ps of setup, which the read request path (over 0.5 ns of slack) and
the write path (about 0.45 ns) absorb. The remaining hold repair, with shift-mode hold on the
chains, is budgeted at 3,500 cells. All these figures are estimates.

No hold buffer may sit at an SRAM input, in either grade. A hold buffer (a cell of the repair,
named ``hold*``) is at an SRAM input when any path from its output through combinational cells
reaches an input pin of an SRAM macro. The path ends at the pins of flops, latches and clock
gates, at ports and at macros. A buffer whose cone also reaches registers still counts as at the
SRAM, since its delay is on the SRAM's input path all the same. Every other hold buffer is
counted by the pin that ends its chain of hold buffers: a scan flop's SI pin (shift), a port, or
any other pin (functional). ``scripts/hold_buffers.py`` makes the count on any stage database
from the tree on. ``make hold-buffers`` runs it on the final database, or on another one named
with ``HOLD_ODB=path``, and fails when any buffer is at an SRAM input, as does the own check of
section 8.3. The flow writes the count after the tree stage and after global route of every
variant, as ``4_cts_hold_buffers.txt`` and ``5_1_grt_hold_buffers.txt`` in the variant's
reports. The figure ``hold_buffers_at_sram`` in ``4_cts_agg.rpt`` keeps an older, narrower
meaning: it takes only a buffer of the tree stage's own repair whose output net holds a macro
pin, so it misses a buffer in front of logic. It stays as it is, because the 1.0 GHz block's
tree stage reads the script that writes it. Records up to run 013 that give "none at an SRAM
input" used that narrower meaning or the chain alone. By the full count, run 012's signed-off
database holds 16 such buffers, on the write data of bank 1's upper SRAM, and run 013 none
(``runs/g101_first_pass.rst``, section 3).

Measured: in run 004/005, with the chains stitched by location before the tree, hold repair
took 9,628 buffers after the tree and 823 at global route, 8,491 of the first on SI pins, and
the routed block still missed hold at FF by 8.0 ps on 104 SI pins and one D pin, none at an
SRAM. With the chains stitched along the tree (section 5.3), run 006 took 1,563 and 181 on the
same placement. The ECO first swaps cells on the paths that miss hold one threshold slower,
which changes no wire (``flow/scripts/eco_vt_swap.tcl``); on run 005 it left one miss of
2.2 ps, on a path from a scan port with no buffer.
Misses left after the swap are repaired with buffers and sizing, and only the nets left without
wires are routed again, in a session of their own. There every other net is made special, with
its wires held as fixed shapes, so that no other wire moves. On run 008's routed block this route
took 2.8 minutes at 4 threads and the whole ECO step 5.4 minutes (9 GB at most), against 59
minutes at 8 threads and 25 GB for run 008's own route of the whole block, which moved the wires
of 352 nets that the ECO had not changed. Should the router stop with DRT-1231 (a pin without an
access point, as in run 006's ECO on an SE pin that repair had not touched), the wires of every
net on that pin's cell are removed and the route runs again, at most three times. The route
session's own check reads the held wires as fixed shapes and missed two corner spacing errors
of run 009's ECO against them, so each route is checked again by the router's check in a
session of its own (``flow/scripts/eco_check.tcl``), on boxes around the routed nets. The nets
of any marker that touches a routed net lose their wires and are routed again, for up to three
checks up to run 010 and six from run 011; on run 009 the second check found none. Before any timing repair, the ECO repairs slew
and capacitance on the extracted block to 10% inside the Liberty limits: run 009's routed
block had 12 pins up to 336 ps against 320 ps at SS, all on one net of 34 loads over 76 um
behind a BUFx5 (and 28 pins at FF); the ECO's repair put three buffers on three nets, and
sign-off then found no pin over its limit.

From run 011 the SRAMs are hung on the tree after the register leaf repair. In run 010 they
were hung first; the leaf repair then moved and added buffers on the row buffer's gated leaves,
and at the end of the tree bank 0's upper SRAM stood 41.7 ps ahead of the feeder chosen when it
was hung but 12.6 ps after its earliest feeder at FF, so that four hold buffers ended on its
write data pins. In run 011 every SRAM leads its earliest feeder by 29.1 to 40.9 ps at FF at
the end of the tree, and the tree's hold repair put no buffer at an SRAM input (1,923 in all,
against 2,827 in run 010).

From run 011 the ECO runs in three rounds (``flow/back.mk``), each on sign-off's own extraction
of the block it repairs (``signoff run --only parasitics``): the first repairs the routed block,
each later one what the round before left or made. In run 010 the ECO read the final report's
extraction and the SDC written after the tree, whose port reference register (a row buffer word
register) was not the one that sign-off chose on the routed block (an adder register); it
repaired hold to +3 ps, and sign-off read -0.6 ps on ``s_axis_tdata[49]``. On sign-off's
extraction of that block, with the SDC read again, the ECO session reads -3.1 ps. The slew
repair's new nets carry no parasitics until routed (EST-0027), which left one repeater of run
010 driving its routed wire at 549 ps against 320 ps; the next round reads that wire. In run 011
the second round's output still had three pins over the slew limit at SS (up to 349.5 ps), so a
third round follows.

Where an SRAM's inputs miss the hold margin on the extracted block, the ECO first removes the
delay buffers in front of its clock pin, one at a time (``flow/scripts/eco.tcl``). In run 011 the
tap wire of bank 1's lower SRAM, from a net near the root, took 103 ps at FF when routed, where
placement parasitics had given it a lead of 34.9 ps, and its 138 write data pins missed hold by
up to 23.4 ps; removing two of its three delay buffers took the SRAM's worst input to +5 ps or
more. The threshold swap leaves paths into an SRAM to this step: before it did, it swapped 142
cells on those paths and left 137 of them under the margin.

The ECO's route stops at ten iterations: with 282 nets to route on run 010's block it reached one
marker at the sixth and then held one to four for over forty more while the session grew to
37 GB and was killed for memory. The markers left go to the check in a fresh session, whose
nets are routed again for up to six checks, and a round also checks the nets that the round
before routed. The router keeps no corner spacing against the held nets, so a reroute can move a
corner spacing marker on to another held neighbour: run 011's first and second rounds each ended
with two such markers on M2 after three checks, and sign-off's routing check failed on them.
Leaving the nets within 3 um of a marker unheld stopped the route on a pin without an access
point (DRT-1231), since their neighbours' held wires covered it, and was taken out again. The
check read the marker's net names as a Tcl list, which dropped the backslashes of escaped
brackets, so a net such as a row buffer's gated clock was never found and its wire never
removed, and the check also kept clock nets' wires on purpose, to keep the tree's latency; run
011's last marker lay against such a clock net after every check. After run 011
the check reads names as written, stops on a name it cannot find, and reroutes a clock net named
in a marker; on a copy of run 011's final database one more round with these changes rerouted
the clock net. The check session takes up to 34 GB, so an ECO is not run beside another block's
detailed route. In run 012, a clean clone at 2532ba6, the first round routed 321 nets with two
checks (5 markers, then none) and the next two found nothing to repair.

Sign-off holds every register on a port path within 50 ps of the mean clock arrival of all the
clock's registers. Run 012's reset synchronizer flops, on the south edge beside ``rst_n``, read
50.5 and 51.8 ps after the mean at SS on the routed block (sign-off 52.1 ps): their leaves hang
on a branch buffer that drives twelve leaves and 48 fF, so the leaves' input slew is 92.6 ps,
and no leaf net within 30 um read under +49 ps. The ECO therefore gives a port register more
than 40 ps after the mean a copy of its leaf buffer, on the leaf's own input net, beside it and
driving it alone, after the timing repair (the new pins have no parasitics until routed). On run
012 this took both flops to +44.7 and +44.6 ps, and sign-off read 44.6 ps: the branch net, not
the leaf, holds most of the delay, and repairing branch slew in the tree stage, which treats
the cause, has not been done.

7.3 Area and power
------------------

About 9,000 scan flops at 0.36 um2 take 3,240 um2, the other cells about 4,000 um2 and the
macros 12,300 um2 (8 x 1,404.5 + 361.2 + 702.2), 19,540 um2 in all. At 54% this needs about
36,200 um2 of core, and the outline of 156 x 235 um (36,660 um2) holds the estimate at about
53%.

Static IR drop is held within 2.5% of 0.63 V, which is 15.75 mV, on VDD and on VSS separately at
SS. The analysis takes the macros at full rate from the locked figures, 8 x 3.0 mW for
``fakeram_256x128`` and 1.5 mW for each of the other two, 27 mW in all, and the standard cells
from the activity of the sustained workload. SLVT cells are held to at most 32% of instances by
the cell list. LVT is the first choice, and flops and clock buffers use it.

7.4 Lane count
--------------

``LANES`` in ``agg_pkg`` is 8 or 4. After the first synthesis it is set to whichever value
brings the synthesised cell count nearer 50,000. On the estimates of section 2 the array is
21,000 cells at 8 lanes, so 4 lanes would give about 44,000 cells against about 54,500.
Throughput is ``LANES``/8 beats per cycle, because a beat of eight values takes 8/``LANES``
passes through the array, and with 4 lanes the ingress takes one beat every two cycles. Values
of 5 to 7 are not built, because a beat would still take two passes and give 0.5 beats per
cycle, unless lanes spanned two beats and each bank were read twice a cycle (review finding R6).

7.5 Measured size
-----------------

The RTL was synthesised at both lane counts by the flow's synthesis step (run 001 in
``runs/``), with the results below. Logic cells leave out buffers and tie cells.

=========================  ===========  ===========
Figure                     LANES = 8    LANES = 4
=========================  ===========  ===========
all cells, macros in       39,797       30,327
logic cells                37,032       28,145
flip-flops                 10,266       8,623
standard-cell area (um2)   5,821        4,628
=========================  ===========  ===========

Eight lanes come nearer 50,000, so ``LANES`` is 8 and the block takes one beat a cycle. The
array is smaller than estimated (about 15,400 cells at 8 lanes against 21,000), which is why
both counts lie below the plan's figures. The scan swap, the clock tree and hold repair add
cells after synthesis.

8. Verification
===============

8.1 Models
----------

The Python reference model (model/agg_model.py) is written from the interface specification
before the RTL. It is bit-exact for accumulation, rounding, hashing, completion, collisions,
flushes and multicast order, and the test cases and their expected egress are generated from it.

Two small Murphi models in model/murphi are run by ``make model``, outside CI, at the smallest
size at which requests collide. The message model covers push, completion, collision, flush and
configuration, and treats an unexpected message as an error. The pipeline model steps the bank
read-modify-write pipeline cycle by cycle, with the directory, the write buffer and the zero
select and no forwarding, and checks that no word is read before its pending write lands. Both
check ownership, data, order and deadlock, and a model that would run past five minutes is cut
down. Each counterexample becomes a testbench case.

8.2 Testbench
-------------

The self-checking SystemVerilog testbench (Verilator) is written from the interface
specification by an engineer other than the RTL's author. Its runs are listed below.

====================================================================  ===============================
Run                                                                   Covers
====================================================================  ===============================
sustained workload at W = S = 1, 2 and 8                              throughput (R1), power activity
hot rows pushed back to back                                          operand select (R5)
collisions and first pushes with signed zeros, NaNs and infinities    bit-exact copies (R7)
worker count lowered and raised mid-round                             completion rule (R8)
timeouts racing pushes, timeout reset in each phase of the tick       flush and tick rules (R9)
egress backpressure, every push completing, malformed packets         order and errors
each reset alone and together, at minimum length, in mid-packet,      resets (R2)
from a random state, in each tick-crossing cycle, then an access
====================================================================  ===============================

The workload prints ``FIGURE ingress_beats_per_kcycle N`` and ``FIGURE lanes N``, and the
sign-off goal requires the rate times 8/``LANES`` to be at least 1,000. Mutants run from the
first landing whose testbench passes, and a surviving mutant gets a better test. Coverage is
collected from RTL freeze on.

The mutant draw of the sign-off command leaves three survivors, caught by no run, for the
reasons below. Each was argued from the pipeline, not proved, and the command's own analysis of
such mutants did not finish on this design.

====================================  ==========================================================
Mutant                                Why no port value can change
====================================  ==========================================================
directory SRAM enable stuck at 1      The extra reads fall in cycles whose read data is never
                                      used, and no write to the slot read lands before the
                                      header's own write-back, so every used read is unchanged.
bank 1 read on bank 0's cycle         Beats 0 and 1 (and 4 and 5) share the word address, so the
                                      read one cycle early fetches the same word, and the last
                                      write to it lands at least one cycle before that read.
scanner generation stuck at 0         At most an extra flush request results. The flush row
                                      rechecks expiry, so its only trace is nine cycles of
                                      ``s_axis_tready`` low, which the specification allows.
====================================  ==========================================================

8.3 Sign-off
------------

The block is signed off by ``signoff run signoff/agg.toml`` in modes ``func`` and ``shift``, and
only ``SIGNOFF PASS`` counts. CI runs ``signoff run --only lock,design,bench``, ``signoff run
--early`` and the flow through global placement. ``make signoff`` rebuilds the block from a
clean checkout and runs the command and the project's own checks below. Every make goal first
builds the run-time platform (``build/platform``) and then reads the flow's stage inputs, so a
clean checkout never runs a stage on the installed kit. The block is flat, so no
timing check across a hierarchy is needed.

=====================  ==================================================================
Check                  Passes when
=====================  ==================================================================
scan shift             a pattern shifts through every chain, inversions allowed for
reset simulation       no control output is unknown after reset (four-state, Icarus)
utilisation            54% at the start, and every region within its density limit
SLVT share             SLVT at most 32% of instances
M7 reservation         no block shape on M7 overlaps a reserved track
pin sides              every port on the edge given in 6.2
macro orientation      every macro as given in 6.1
routing layers         signals on M1 to M7 only
RC correlation         pre-route R and C within 10% (median) of OpenRCX on M2 to M7,
                       global-route setup WNS within 30 ps of sign-off WNS
stage margins          placement, clock tree, global and detailed route each meet their
                       figure in the setup margin table
hold buffers           no hold buffer on a combinational path into an SRAM input (7.2)
=====================  ==================================================================

The floorplan, pin, orientation and layer checks also run in CI on the placed design. A check
that cannot run fails, and until sign-off passes each miss is listed in signoff/pending with its
figure. CI also runs each check of the table on a bad input, on a missing file and on an empty
report section, and fails unless the check fails on each (``make check-faults``, in
``tests/faults``). The scan, reset, SLVT, hold buffer and RC checks get small blocks built for
the test, the margin and correlation checks small report files, and the floorplan and M7 checks a
damaged copy of the placed design.

8.4 Repeatability
-----------------

The flow runs at a fixed thread count (``NUM_CORES = 8``), since the placer and the router give
other results at another count, and the flow's log gives the SHA-1 (first 20 hex digits) of every
stage database. Two clean clones of one commit must write equal databases at every stage, so that a
rebuild gives the committed hand-off views.

Runs of the same stage inputs on this machine are compared below. Run 012 was built from 2532ba6
and the two clean clones from 776f65b, whose stage inputs differ from 2532ba6 only in comments.
A fourth copy in a folder of another path length reran detailed placement from the same
resized database at 4, 8 and 15 threads and with 8 threads on two cores.

==================  =====================  =====================  =====================
Stage database      Run 012                Clean clone 1          Clean clone 2
==================  =====================  =====================  =====================
3_4_place_resized   c73e9e3fbc91f75b8412   c73e9e3fbc91f75b8412   c73e9e3fbc91f75b8412
3_5_place_dp        f157f4329300fe42a415   f157f4329300fe42a415   f157f4329300fe42a415
4_1_cts             23612b7ba13264ea15be   23612b7ba13264ea15be   23612b7ba13264ea15be
5_1_grt             6f2b6234a33cda7ee472   186276ecf78e25d2f823   fb969ac89789b9d3a966
==================  =====================  =====================  =====================

Every detailed placement of the fourth copy wrote f157f4329300fe42a415 as well. The global route
databases differed in every run, though the stage logs were equal but for run times and the
databases held the same cells, masters, locations, nets, pin order, route guides and preferred
access points. A copy of the stage that wrote a database after each command showed both runs
equal through the stock repairs and the first estimate of ``flow/scripts/grt_post.tcl``, and
different (3,032 bytes) from the clock leaf repair's first inserted buffer on. That repair and
the timing repair after it run inside an incremental global route, whose updates on 8 threads
store new objects in the order that the threads finish. Both repairs now run on one thread
(``set_thread_count 1``), as does the ECO's repair inside its own incremental route. Two runs of
the stage from one tree database then wrote e2b3d111a16cfeff2fca both, with the stage's figures
unchanged (setup +39.2 ps at SS, hold +4.6 ps at FF, 15 leaf buffers added). The hook took
112 and 114 s on one thread against 127 and 117 s on 8. Detailed routing from one of those
databases, which hold run 012's content in another byte order, was stopped after its first
iteration: that iteration's log equalled run 012's line for line (17,949 violations, 507,465 um
of wire, each layer's length and every violation table).

A clean clone of c9fd23c built on another occasion wrote a different detailed placement
(963463b0f59995ff411c) and differed from there on, although none of the runs above did. Its cause
was not found, and a different host or tool build was not shown either. Each run record therefore
names the tool versions, the binaries' checksums, the host's processor and the thread count.
Whether detailed routing and the later stages repeat is shown by comparing two full clean runs of
one commit (runs 013 and 014).

Runs 013 and 014, two clean clones of 595453e at 8 threads, wrote equal databases through the
clock tree (``4_1_cts`` f359a89e31d5e8154e39) and different global route databases
(442a7ac27f758e18d329 and a06a32e4a6d1612e45bd), with equal stage logs, DEF and netlist. The 946
bytes that differ are pin access data that no cell uses when the stage ends: two access patterns
of ``INVx2_ASAP7_75t_L`` pin ``A`` stored in the opposite order, and 18 access points of the block
whose lists of instance pins are exchanged. They belong to instance classes that tree buffers and
dummy loads held only while the leaf repair had moved them off their sites.

Eight runs of the stage from run 013's tree database show a second difference that is live. The
table gives each run's database and the access point chosen for the clock and output pins of
``u_array.g_lane[7].u_lane.s2_shift[1]``, whose neighbour the stock ``repair_timing`` replaces
with two buffers.

========  =======  ==================  ======  =========  ====================================
Run       Threads  ``5_1_grt`` SHA-1   Pin y   Stage      Setting
========  =======  ==================  ======  =========  ====================================
013, 014  8        two different       81      9-11 min   the flow's
A, B      4        two different       81, 45  13-15 min  the flow's
C, D      4        D equal to run 013  45, 81  \-         a database written after each command
E, F      4        F equal to run 013  81, 81  27 min     pin access on one thread
I, J      4        two different       81, 45  27-28 min  as E and F, unused patterns removed
========  =======  ==================  ======  =========  ====================================

The copies that wrote a database after each command were equal through pin access, the first
global route, the design repair and its incremental route, and first differed after the stock
``repair_timing``. Its incremental route reruns pin access on the cells that the repair moves or
adds and on their neighbours, and it chose either of two access points for that register. Every
run gave the same figures (setup +38.5 ps at SS, hold +3.7 ps at FF, 1,835 hold buffers, overflow
0) and the same stage log. Running pin access on one thread (E, F, I, J) did not make the choice
repeat, and it doubled the stage's time. Removing the unused patterns before the database is
written (I, J) makes the first difference vanish in under 2 s, so that every database takes one
of two forms, set by that one register. No setting was found that makes the choice repeat, and
its cause inside the router was not found.

The global route stage therefore does not repeat bit for bit, and the detailed route and fill
databases inherit its bytes. The ECO's route clears every access pattern before it routes
(``flow/scripts/eco_route.tcl``), so from the first ECO round on the databases no longer carry
them. Runs 013 and 014 chose the same access point, and their ECO databases are equal, the
signed-off ``base_eco/6_final.odb`` (779b84ffd8b90c9a230e) among them, as are the routed DEF,
netlists, GDS (apart from the dates it carries) and SPEF (apart from its date line) of every
stage. A rebuild that makes the other choice for that register can route differently, and then
reproduces the block within sign-off's ``record`` figures and not bit for bit. Run 018, a
clean clone of 2098b89 (``runs/018_clean_clone.rst``), routed run 014's DEF and gave run 014's
signed-off DEF, netlist, GDS and SPEF, while its three ECO databases differ from run 014's in
their bytes, so clearing the patterns does not make the ECO databases repeat in every run;
which fields differ was not found, since run 014's databases were not on that host. ``make
compare-runs`` compares both the databases and the layout, netlists, parasitics and views by
content. Runs A to J are scratch runs of the stage and are not in the run table.

Runs g105 and g106 of the grade (``make compare-runs FLOW_VARIANT=g1100``) wrote equal databases
through the tree and differed from global route on in 80 pin access points (of 17,373), with
instances, terminals, nets, guides and wires equal (``scripts/compare_odb.py``). Their ECO
databases differ in their bytes as well, in fields that the database API does not expose, while
the signed-off DEF, netlist, GDS and SPEF and every view are equal. Two text files that OpenSTA's
``write_sdc`` writes gave the SRAM library cells' derate lines, one for each corner's copy of a
cell, in another order: the flow's ``1_synth.sdc``, an input of the floorplan stage, so that every
stamp from the floorplan on differs although the databases do not, and both hand-off SDC files,
which failed sign-off's ``rebuilt``. The hand-off script sorts those lines since d975fb6. The
synthesis SDC is written by a stage that releases 1.1 and 1.2 both read, and is left as it is.
Run g107, a clean clone of a50f316 (``runs/g107_release_clone.rst``), had every stamp equal to
run g106's; its databases equal run g106's through the tree and differ from global route on in
166 pin access points, and its signed-off DEF, netlist, GDS, SPEF and views equal run g106's.

9. Speed grade agg_1g1: timing budget
=====================================

The grade ``agg_1g1`` runs ``clk`` at 0.909 ns with the RTL, outline, pins and power grid of
the 1.0 GHz block. The port delays stay at 0.4 ns (ingress) and 0.5 ns (egress), so every
register path and every port path loses the same 91 ps. The figures in this section re-time
the databases of run 012 at 0.909 ns in mode ``func`` at SS, with 30 ps of setup uncertainty,
5% OCV and the port reference register chosen by ``at_mean_arrival``, as in the block's own
SDC. Each session was also run at 1.0 ns and gave back run 012's own figures exactly (+92.4,
+43.1, +39.2 and +40.9 ps), so the two columns of 9.1 compare directly. No figure here comes
from a database of the grade, and every change in 9.3 was made in a scratch session only. The
sessions are ``scripts/grade_budget/*.tcl`` (``AGG_BUDGET_BUILD`` names the build folder of the
run, ``STAGE`` the database and ``CLK_PERIOD`` the period in ps).

9.1 Stage slack
---------------

The table gives the worst setup slack at SS of each stage of run 012 at both periods. The
stages are timed on the flow's own estimates and the routed block on sign-off's extraction.

=============  ==============================================  ========  ========  ==========
Stage          Database and parasitics                         1.000 ns  0.909 ns  TNS 0.909
=============  ==============================================  ========  ========  ==========
placement      ``3_place.odb``, placement estimate, ideal         +92.4      +1.4          0
               clocks
clock tree     ``4_cts.odb``, placement estimate                  +43.1     -47.9     -4,746
global route   ``5_1_grt.odb``, global route estimate             +39.2     -51.8     -7,739
routed         ``base_eco/6_final.odb``, sign-off ``SS.spef``     +40.9     -50.1     -4,131
=============  ==============================================  ========  ========  ==========

Global route fails on 276 endpoints and the routed block on 255. At placement the worst path
keeps 1.4 ps, on a configuration counter (``u_config.completed_total[14]``, depth 16). The
global route is kept in ``5_1_grt.odb``, so its parasitics were estimated from the database
without routing again.

The grade's own stage table must hold as well as sign-off. With the losses of the 1.0 GHz
block (section 7.1), the routed figure of +10 ps and up to 20.9 ps lost after global route
call for +31 ps at global route, which is 83 ps above -51.8 ps. The budget carries about
90 ps at global route (to about +38 ps).

9.2 Path classes
----------------

The failing endpoints at 0.909 ns are grouped below by the names of their start and end
registers. Fail and Worst are those of the routed block (``SS.spef``), and GR fail and GR worst
those of global route. Depth counts the logic cells after the launch register. Wire is the
share of the data path delay in nets, and SLVT the share of logic cells that are SLVT, both
on the class's worst path of the routed block. Lane A1 is the FP32 alignment stage and A2 the
normalisation stage.

=======================================  ====  =====  =====  ====  ====  =======  ========
Class                                    Fail  Worst  Depth  Wire  SLVT  GR fail  GR worst
=======================================  ====  =====  =====  ====  ====  =======  ========
lane A1, tracker operand to ``s1_*``       46  -50.1  14-18    4%   50%       55     -47.8
lane A3, ``s2_*`` to ``sum_out``            8  -47.8  16-18    6%   61%        6     -19.9
replicator to egress ``select_data``       33  -45.9   8-12   20%   20%       17     -33.8
lane A2, ``s1_*`` to ``s2_*``              30  -43.0  14-18    1%   39%       44     -51.8
tracker to row buffer ``stage_word``        3  -38.7   9-10   10%   30%        2     -39.6
``m_axis_tready`` to egress outputs       127  -30.6      4   14%    0%      142     -48.5
replicator ``queue_entry``                  6  -26.7  11-12   10%    0%        6     -27.6
directory to configuration counters         1  -24.9     16    1%   56%        2     -30.1
``_64336_`` to ``u_ingress.ready``          0   pass     \-    \-    \-        1     -15.7
``m_axis_tvalid`` from ``u_reset_core``     1   -9.5      4   27%   75%        1     -10.1
SRAM paths                                  0  +67.9     \-    \-    \-        0        \-
=======================================  ====  =====  =====  ====  ====  =======  ========

The adder lane classes are limited by the FP32 logic itself, with 1 to 6% in wire. The
replicator's select is the only class with a fifth of its delay in wire. The largest class,
``m_axis_tready`` into the egress output registers (127 endpoints), has four cells and passes
with ideal clocks (9.3.3), so its loss lies in the clock arrival of those registers against
the reference. The configuration counters were not expected among the worst classes. Their
worst path at global route runs from ``u_directory.d3[100]`` through a chain of fourteen OR
cells and an XOR into ``u_config.push_total[30]``. No SRAM path fails. The worst path out of
an SRAM has +67.9 ps and the worst into one +140.7 ps. ``s_axis_tready`` passes with
+70.8 ps.

9.3 Measured gains
------------------

9.3.1 Threshold
^^^^^^^^^^^^^^^

Logic cells on the failing cones were swapped to the SLVT cell of the same name and footprint
(``replace_cell``) and the block timed again, round by round, until no path under the target
had a cell left to swap. Each round takes the three worst paths to every endpoint under the
target. Registers, clock gates and clock inverters stay LVT as the cell list requires. The
routed block keeps its extracted parasitics through the swaps. The global route database has
its parasitics estimated again after each round, because a swap drops the estimate of the
cell's nets. The table gives the result.

=============  ===========  =====  ==========  ========  =======  ===========================
Database       Paths        Cells  SLVT share  Setup     Hold SS  Worst path after
               swapped                         after     after
=============  ===========  =====  ==========  ========  =======  ===========================
routed         failing        777  6.1%         +0.4     +18.4    lane A3 (``sum_out[29]``)
routed         under +100   3,802  11.6%       +10.5     +18.4    ``m_axis_tvalid``, all SLVT
global route   failing        928  6.4%         +0.2      +9.4    lane A1 (``s1_small[0]``)
global route   under +100   3,707  11.4%        +6.5      +0.1    counters (``push_total[30]``),
                                                                  all SLVT
=============  ===========  =====  ==========  ========  =======  ===========================

Before the swaps the SLVT share is 4.7% and hold at SS is +18.4 ps (routed) and +9.4 ps
(global route). On the failing cones alone the threshold gives 50.5 ps on the routed block and
52.0 ps at global route. Swapping every path under +100 ps gives 58.3 ps at global route and
then stops, because the two worst paths hold no cell left to swap. The share stays far under
the 32% ceiling. Hold at FF was not timed after the swaps.

The classes at global route after the wider swap are listed below.

=========================================  =======  ============
Class                                      Setup    Short of +38
=========================================  =======  ============
directory to configuration counters          +6.5          31.5
``m_axis_tvalid`` from ``u_reset_core``      +6.8          31.2
lane A2                                     +21.1          16.9
``m_axis_tready`` to egress outputs         +29.5           8.5
lane A1                                     +44.0            \-
lane A3                                     +64.9            \-
=========================================  =======  ============

The replicator, tracker and other classes are over +100 ps after the swaps.

9.3.2 Reset-gated outputs
^^^^^^^^^^^^^^^^^^^^^^^^^

``m_axis_tvalid`` and ``s_axis_tready`` are gated by ``u_reset_core.reset_n_out`` on the south
edge. The figures below are from the routed block on ``SS.spef`` at 0.909 ns.

==================================================================  ==========
Item                                                                Value (ps)
==================================================================  ==========
``m_axis_tvalid`` after the reference, sign-off timing                   388.5
egress budget at 0.909 ns (909 - 500 - 30)                               379.0
``m_axis_tvalid`` in the hand-off SS view at 10 fF, less the mean        402.3
data path from ``reset_n_out`` to the port                               342.9
of which three repeaters from the south edge                             190.7
worst egress output register at the east edge, after the reference       277.9
clock arrival of ``reset_n_out``, from the mean                          +44.6
clock arrival of ``u_reset_core.metastable``, from the mean              +44.7
port skew limit at 0.909 ns (5%)                                          45.5
``s_axis_tready`` after the reference, against 479                       408.2
==================================================================  ==========

Sign-off times the output against its reference register and finds it 9.5 ps short. The
figure of 402 ps used so far is the hand-off view's delay, which counts from the mean and is
23 ps short. With every cell of the path SLVT the output reaches +10.5 ps on the routed block and +6.8 ps at
global route, and it then limits the routed block. The flop's clock passes the 45.5 ps port
skew limit by 0.9 ps, and only because of the ECO's leaf copy (``port_clock_leaf_1``). A reset
flop beside the egress pins was not built. The egress output registers already there reach
their ports 110 ps earlier than the reset output, which shows the room but is not a measure
of such a flop.

9.3.3 Clock tree
^^^^^^^^^^^^^^^^

The clock arrivals of the 10,408 ``clk`` registers of the routed block at SS are given below,
each the midpoint of its early and late arrival as the port reference measures them.

===================================  ===========  ================================================
Figure                               Value        Register
===================================  ===========  ================================================
earliest                             384.5 ps     row buffer ``g_entry[0].g_word[5]``
mean                                 455.3 ps
latest                               528.0 ps     row buffer ``g_entry[0].g_word[0]``
spread                               143.5 ps
more than 20 ps from the mean        6,168
more than 45.5 ps from the mean      1,125
===================================  ===========  ================================================

The branch nets of the tree (nets that drive a buffer, an inverter or a clock gate) with the
highest slew at a load pin are listed below, from 1,105 branch nets, in ps. The ``g_entry``
nets belong to ``u_multicast.u_row_buffer``, and the last net feeds the leaves of
``u_reset_core``.

==================================================  ========  =====  =====
Net                                                 Driver    Loads  Slew
==================================================  ========  =====  =====
``delaynet_15_clk``                                 BUFx12        6  151.4
``g_entry[2].g_word[2].u_clock_gate.gated_clk``     ICGx1         1  123.7
``g_entry[1].g_word[2].u_clock_gate.gated_clk``     ICGx1         1  120.8
``clknet_3_3_0_clk_trunk17600_regs``                BUFx12       13  120.1
``g_entry[2].g_word[5].u_clock_gate.gated_clk``     ICGx1         1  118.3
``clknet_leaf_3_clk_trunk17600``                    BUFx12        4  113.5
``clknet_3_2_0_clk_trunk17600_regs``                BUFx12       14  109.5
==================================================  ========  =====  =====

Eleven of the fifteen worst are the outputs of the row buffer's ``ICGx1`` gates, each driving
the wire to its gated subtree. A tree with less spread was not built, so its gain is bounded
here by timing the routed block with ideal clocks. That removes the skew and also the OCV of
the clock paths below their common point, so no tree reaches it. The bound is given below.

=======================================  ==========  ==========
Class, routed block at 0.909 ns          Propagated  Ideal
=======================================  ==========  ==========
lane A1 alignment                           -50.1       -40.0
lane A3                                     -47.8       -52.2
replicator to egress select                 -45.9       -22.5
lane A2 normalisation                       -43.0        pass
tracker to row buffer                       -38.7        pass
``m_axis_tready`` to egress outputs         -30.6        pass
replicator queue                            -26.7        -5.4
directory to configuration counters         -24.9       -12.9
``m_axis_tvalid``                            -9.5        pass
TNS of all classes                         -4,131        -505
failing endpoints                             255          49
=======================================  ==========  ==========

9.4 Budget
----------

The grade needs about 90 ps at global route, from -51.8 ps to about +38 ps. The table gives
what each measure is expected to give there, in the planned order.

=====  ===============================  =====================================================
Order  Measure                          Expected at global route
=====  ===============================  =====================================================
1      SLVT on the failing cones,       52 ps on the failing cones (to +0.2 ps, 6.4%), up to
       widened to the near-critical     58 ps with every path under +100 ps swapped (to
       ones                             +6.5 ps, 11.4%), measured
2      reset flop at the egress edge,   the 31 ps that ``m_axis_tvalid`` lacks after SLVT, and
       within 20 ps of the mean         port skew met by the tree itself, not measured
3      tree below its split points      the 8.5 ps of the ``m_axis_tready`` class and the
       (spread, branch slew)            16.9 ps of lane A2, both of which pass with ideal
                                        clocks, not measured
4      configuration counters for       the 31.5 ps that the counters lack after SLVT, not
       delay                            yet planned
=====  ===============================  =====================================================

SLVT alone takes the grade to about +6 ps at global route, so it covers about 60 of the 90 ps.
After it the adder lane classes A1 and A3, the replicator and the tracker path are all over
+38 ps at global route. Lane A2 and the ``m_axis_tready`` class then rest on the tree, whose
gain is a bound and not a measurement. ``m_axis_tvalid`` rests on the reset flop near the
egress pins.

The configuration counters are still short. With every cell SLVT their path reads +6.5 ps
at global route, 31.5 ps under +38 ps, and ideal clocks give them at most 12 ps on the routed
block. None of the three planned measures closes this class, so at least about 20 ps remain at
global route. The counters must be synthesised for delay, or changed by a grade-only RTL patch applied
to a copy of the RTL, for example a registered carry in the increment.

Hold at FF after the swaps, leakage with 11% SLVT, the tree's real gain and the reset flop's
real gain were not measured here.

The grade's first build (run g101, ``runs/g101_first_pass.rst``) changed only the SDC and let
the flow's own repairs work at 0.909 ns. They sized, buffered and swapped thresholds together
(825 swaps at placement, SLVT 6.4%) and reached +38.3 ps at global route, every class of 9.2
included, so the swap-only figures above understate what the flow's repair gives. The same run
put 3,828 hold buffers in by global route, over the block's 3,500, with the registers' clock
arrivals spread over 169.5 ps at SS. The grade's open work is therefore hold and the tree
(G3) rather than setup.

9.5 Routed block
----------------

The grade's first routed run (g104, ``runs/g104_routed.rst``) signed setup off at +20.8 ps
and hold at +5.0 ps after the ECO, with port skew at 21.4 ps and 1,417 hold buffers. From
global route to the routed block the median endpoint gained 13.6 ps, but the
tracker-to-row-buffer paths lost up to 44.6 ps. They run through x1 gates on 25 to 45 um of
M3 in the channel beside the SRAM columns, where OpenRCX reads 15 to 21% more capacitance
than the estimate. Repair at the tree and at global route therefore gives the capture
registers of that class 30 ps more setup uncertainty than the SDC (``AGG_CLASS_*`` in
``flow/g1100/config_back.mk``). The uncertainty is removed after each repair, so reports
and sign-off are not affected. The grade also builds with its own layer RC
(``flow/g1100/layer_rc.tsv``), calibrated on that run's routed block. Its stage margin
table (``flow/g1100/stage_margins.tsv``) asks for +66, +31, +31 and +10 ps at placement, tree,
global route and the routed block.

Run g105 (``runs/g105_routed.rst``), built with both changes, met that table before the ECO:
+70.8, +36.6, +38.0 and +34.4 ps. The tracker-to-row-buffer class reached +70.1 ps at global
route and lost 9.2 ps to routing, and the routed block's worst path moved to the egress
select (+34.4 ps, 4.0 ps below global route). One ECO round inserted 188 hold buffers and
sign-off read +34.5 ps setup at SS, +5.0 ps hold at FF and 1,409 hold buffers, with the layer
RC within 4.6% and global route 3.5 ps from sign-off. Run g106, a clean clone built for release 1.2, repeated every
sign-off figure, with the signed-off layout, netlist, parasitics and views equal to run g105's, and run g107, a clean
clone of release 1.2's commit a50f316, repeated them again.
