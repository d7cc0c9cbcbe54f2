.. ==================================================================
.. interface.rst : push aggregator ports, packets and registers
.. ==================================================================

=====================================
Push aggregator interface
=====================================

The push aggregator ``agg_top`` sums gradient rows that workers push over a
128-bit AXI4-Stream ingress and multicasts each finished row, rounded to BF16,
over a 128-bit AXI4-Stream egress. This document gives everything that is
seen at the ports: packet formats, registers, counters, arithmetic, ordering,
resets and the outcome wherever two requests meet on one resource. Sizes and
timing of the implementation are in the plan.

1. Ports
========

All ports are listed in the table below. Every input and output of the
``clk`` domain is sampled or launched on the rising edge of ``clk``.

============================  =====  =====  =====  ==========================================
Port                          Dir    Width  Edge   Function
============================  =====  =====  =====  ==========================================
``s_axis_tdata``              in     128    west   ingress header or eight BF16 values
``s_axis_tvalid``             in     1      west   ingress beat valid
``s_axis_tlast``              in     1      west   last beat of an ingress packet
``s_axis_tready``             out    1      west   ingress beat accepted when high with valid
``m_axis_tdata``              out    128    east   egress header or eight BF16 values
``m_axis_tvalid``             out    1      east   egress beat valid
``m_axis_tlast``              out    1      east   last beat of an egress packet
``m_axis_tdest``              out    7      east   0 to 63 subscriber, 64 host
``m_axis_tuser``              out    2      east   packet type, see 4.2
``m_axis_tready``             in     1      east   egress beat taken when high with valid
``clk``                       in     1      south  core clock, 1.0 GHz
``rst_n``                     in     1      south  core reset, active low, also ARESETn of both streams
``tmo_clk``                   in     1      south  timeout reference clock, 100 MHz, asynchronous to ``clk``
``tmo_rst_n``                 in     1      south  timeout reference reset, active low
``scan_en``                   in     1      south  scan shift enable, 0 in functional mode
``scan_in``                   in     16     south  scan chain inputs
``scan_out``                  out    16     south  scan chain outputs, driven low before scan insertion
============================  =====  =====  =====  ==========================================

Both streams follow the AXI4-Stream rules. A beat transfers on a rising
edge of ``clk`` at which both valid and ready are high. Once
``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata``,
``m_axis_tlast``, ``m_axis_tdest`` and ``m_axis_tuser`` stable, until the
beat is taken. ``s_axis_tready`` is low only while ``rst_n`` is low and
during the initialization sweep (7.1), while padding beats or a flush row
are inserted (2.3, 3.5), and while a push or status header or a flush row
waits for a row buffer entry (3.6). The block never depends on
``s_axis_tvalid`` staying high.

2. Ingress packets
==================

2.1 Header beat
---------------

Every ingress packet starts with one header beat. Its fields are given in
the table below. Bits not listed are ignored.

=============  ============  ============================================================
Bits           Field         Use
=============  ============  ============================================================
[31:0]         key           row key (push)
[37:32]        worker        worker ID, 0 to 63 (push)
[47:40]        opcode        packet type, see 2.2
[55:48]        group         subscriber group (push), target group (bitmap write)
[63:56]        address       register address (configuration write)
[127:64]       data          register write data (configuration write)
=============  ============  ============================================================

2.2 Opcodes
-----------

The opcodes are listed below. A packet with any other opcode is dropped up
to and including its TLAST beat and counts one error.

======  ===================  ===========================================================
Code    Name                 Packet
======  ===================  ===========================================================
0x01    push                 header and eight data beats, TLAST on the eighth data beat
0x02    configuration write  header alone, TLAST on the header
0x03    status read          header alone, TLAST on the header
======  ===================  ===========================================================

A data beat holds eight BF16 values. Lane ``i`` (0 to 7) is
``tdata[16*i+15:16*i]``, so data beat ``j`` of a push carries row elements
``8*j`` to ``8*j+7``.

2.3 Malformed packets
---------------------

Each malformed case below counts one error and is otherwise handled as
shown. A packet with two faults, such as a configuration write with extra
beats to an unknown address, counts two.

==========================================  ======================================================
Case                                        Handling
==========================================  ======================================================
push with TLAST before its eighth data      padded with data beats of BF16 negative zero (0x8000
beat, or on the header                      in every lane) up to eight; the row is then processed
                                            normally
push with more than eight data beats        beats after the eighth are dropped up to TLAST
configuration write or status read          the request is carried out; the beats after the header
without TLAST on the header                 are dropped up to TLAST
unknown opcode                              the packet is dropped up to TLAST
configuration write to an unknown address   no register changes
==========================================  ======================================================

Padding uses negative zero because x + (-0) = x for every x, so a short
push leaves the missing elements of the sum unchanged. While padding beats
are inserted, ``s_axis_tready`` is low for one cycle for each missing beat.
As with a header waiting for an entry (3.6), the port may take one more
beat, the next packet's header, before ``s_axis_tready`` falls.

3. Row processing
=================

3.1 Slots and rounds
--------------------

The key directory holds 128 slots. A push's slot is the 7-bit hash of its
key, given below with ``^`` as bitwise exclusive OR.

::

    slot = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {3'b000, key[31:28]}

A slot is either free or live. A live slot holds its key, the push count of
its current round, its subscriber group and the tick count of its last
push. Each push is handled at its directory access, in ingress order, as
the table below shows. Here W is the worker count register (section 5).

=========================  ========================================  =========================================
Slot state at the push     Action                                    Row
=========================  ========================================  =========================================
free                       new round: count 1, group and key from    completes at once if 1 >= W, and the
                           this header, time stamped                 slot then stays free
live, same key             count + 1, time stamped                   completes if count + 1 >= W, and the
                                                                     slot becomes free
live, other key            collision: slot unchanged                 sent unchanged to the host (3.4)
=========================  ========================================  =========================================

A push that completes uses ``>=``, so a worker count lowered to or below
the count of a live round completes that round at its next push, whose
count field then exceeds W. Lowering the count does not complete a round by
itself. The group of a
round is the group field of its first push. Later pushes' group fields are
ignored. The worker ID is carried to the egress header only.

3.2 Arithmetic
--------------

Each slot has a partial sum of 64 FP32 values, one for each row element. A
push adds each BF16 element, converted exactly to FP32 (BF16 bits followed
by sixteen zero bits), into the partial sum. The first push of a round adds
into FP32 negative zero (0x80000000) in place of the stored sum, so the sum
after one push equals the pushed values exactly.

The addition is IEEE 754 binary32 addition with round to nearest, ties to
even, with the rules below.

* Subnormal operands and results are kept (gradual underflow). Nothing is
  flushed to zero.
* An exact zero sum of operands of opposite sign is +0. The sum of two -0
  operands is -0, and x + (-0) = x for every x that is not a NaN.
* An operand that is a NaN, or infinities of opposite sign, give the
  canonical quiet NaN 0x7FC00000. No NaN payload or sign is kept.
* A finite sum too large in magnitude rounds to infinity of its sign.

A completed or flushed row is rounded from FP32 to BF16 by round to
nearest, ties to even, on the low sixteen bits. A NaN gives the canonical
BF16 quiet NaN 0x7FC0. Subnormal values are rounded like any other, and a
value may round up to infinity.

3.3 Completion and multicast
----------------------------

A completed row is sent once for each set bit of its group's 64-bit
subscriber bitmap, to subscribers in ascending order of bit index, with
``m_axis_tdest`` equal to the bit index. The bitmap is read at the
completing push's directory access and kept with the row, so a later
bitmap write never changes the destinations of a row that completed before
it in ingress order. A row whose bitmap is zero is sent to nobody, and is
still counted as completed.

3.4 Collisions
--------------

A collision copy is sent to the host (``m_axis_tdest`` 64) with the pushed
data beats bit for bit, padding included. No partial sum is read or written
for it, so NaN payloads, signed zeros and subnormal values arrive exactly
as pushed.

3.5 Timeouts and flush rows
---------------------------

The block counts ticks of 1 us derived from ``tmo_clk`` (section 6). A live
slot has expired when ``(tick - stamp) mod 65536 >= L``, where ``stamp`` is
the tick count at its last push and L is the timeout limit register. A limit
of zero disables timeouts.

The timeout scanner reads one slot in each cycle in which the directory is
idle, and on finding an expired live slot asks the ingress for a flush row
for that slot. The flush row is inserted between ingress packets
(``s_axis_tready`` is low for its nine cycles) and runs through the same
pipeline as a push, adding negative zero to every element. At its own
directory access it checks the slot again. If the slot is still live and
expired, the partial sum is rounded and sent to the slot group's
subscribers with the round's count, the bitmap being read at that access,
and the slot becomes free. Otherwise the flush row has no effect and is not
counted.

A flush row is inserted at the first packet boundary at which a row buffer
entry is free, ahead of any packet waiting there. While it waits for an
entry, the ingress holds every packet, configuration writes included. The
scanner holds one flush request at a time, and it may find a slot expired
again while that slot's flush row is on its way, so two flush rows for one
slot can be in flight. The second finds the slot free and has no effect. A
scanner read can also see a slot as it was before a push that is still in
the pipeline. The recheck at the flush row's own directory access makes
both cases harmless.

With a limit of L ticks, a slot is never flushed before L - 1 us after its
last push, because the stamp has 1 us granularity. Once expired, it is
flushed within one scan of the directory (at most 128 idle directory
cycles), plus the wait for a packet boundary and a free row buffer entry.

3.6 Row buffer
--------------

The row buffer has three entries. A push or status read header is accepted
only when an entry is free, and the entry is assigned to that packet. A
configuration write needs no entry. An entry is released as follows.

============================================  ===============================================================
Entry holds                                   Released
============================================  ===============================================================
push that neither completes nor collides      once the push's outcome is known, a few cycles after its header
row or collision copy with at least one copy  on the edge after the last beat of its last copy
row with an empty bitmap                      once its eighth beat has been written into the entry
flush row with no effect                      once its outcome is known
status reply                                  on the edge after the reply beat is taken
============================================  ===============================================================

The first copy of a row starts as soon as the row's egress header and first
rounded beat are in its entry (cut-through), so a copy never waits for the
rest of the row. Copies are sent back to back, with no idle cycle between
beats, copies or entries while ``m_axis_tready`` is high and the row's beats
are in its entry.

A push or status header that finds no free entry waits in the ingress
register stage. The port may take that header and one more beat before
``s_axis_tready`` falls, and it takes nothing more of the packet until an
entry is free.

With the egress idle, an entry free and the data beats back to back, a
row's first egress beat is offered 14 cycles after the header of the
completing push is taken, so an entry holding a row of S copies is held
14 + 9S cycles from that header, and a status reply is offered 10 cycles
after its header. The ingress accepts one beat every cycle while a push or
status header finds an entry free, which holds while no more than two
entries are held under the table above. The stream is therefore sustained
when consecutive completions are at least 9S cycles apart (S copies of
nine beats each). Completions that come closer together, for example when
every worker pushes the rows in the same key order so that a whole pass
completes at once, stall the ingress until an entry is released. This is the intended behaviour,
because the egress carries S times the ingress data. The sustained
workload therefore uses the staggered order of 8.1, in which one row
completes in every W pushes.

4. Egress packets
=================

4.1 Row copies
--------------

A row copy is one header beat and eight data beats, with TLAST on the
eighth data beat. The data beats carry the rounded BF16 row in the lane
order of 2.2. The egress header's fields are given below. Other bits are
zero.

==========  ========  =================================================================
Bits        Field     Content
==========  ========  =================================================================
[31:0]      key       key of the row (of the pushed packet, for a collision copy)
[38:32]     count     pushes in the round (result, flush), 0 for a collision copy
[45:40]     worker    worker of the completing or colliding push, 0 for a flush
[55:48]     group     group of the round, or the group field of a colliding push
[62:56]     slot      the key's slot
==========  ========  =================================================================

4.2 Packet types
----------------

``m_axis_tuser`` and ``m_axis_tdest`` are constant over a packet. The
packet types are listed below.

=============  ==========  ===========  =================================================
``tuser``      Type        ``tdest``    Sent
=============  ==========  ===========  =================================================
0              result      subscriber   a completed row
1              flush       subscriber   a row flushed by the timeout unit
2              collision   64           a push that met another key's live slot
3              status      64           one beat, TLAST high, reply to a status read
=============  ==========  ===========  =================================================

4.3 Order
---------

Egress packets leave in the ingress order of the packets that caused them:
a completing push, a colliding push, a status read or an effective flush
row. The copies of one row leave together, in ascending subscriber order.

5. Registers and counters
=========================

5.1 Configuration registers
---------------------------

A configuration write sets the register given by its address field from
the data bits in the Bits column of the table below, and other data bits
are ignored. It takes effect for every packet
after it in ingress order, flush rows included.

=========  ==================  =======  =============  ==============================================
Address    Register            Bits     Reset          Function
=========  ==================  =======  =============  ==============================================
0x00       worker count W      [6:0]    1              pushes that complete a round; a value of 0 is
                                                       taken as 1, and 65 to 127 as 64
0x01       timeout limit L     [15:0]   1000           ticks (us) from a slot's last push to its
                                                       expiry; 0 disables timeouts
0x02       subscriber bitmap   [63:0]   0              bitmap of the group in the header's group
                                                       field
=========  ==================  =======  =============  ==============================================

5.2 Status reply
----------------

A status read is answered with one beat to the host, laid out as below.
The counters include every packet before the status read in ingress order,
flush rows included, and none after it. The error of a status read that has
extra beats is counted after its own reply. Every counter starts at zero after
``rst_n`` and wraps at its width.

===========  ==================  =======================================================
Bits         Field               Counts or shows
===========  ==================  =======================================================
[31:0]       pushes              push headers accepted, collisions and malformed included
[47:32]      completed           rows completed by their count
[63:48]      collisions          collision copies
[79:64]      flushes             flush rows that sent their row (empty groups included)
[95:80]      errors              malformed packets and unknown addresses (2.3)
[102:96]     worker count        the worker count register
[119:104]    timeout limit       the timeout limit register
===========  ==================  =======================================================

Bits not listed are zero.

6. Clocks and timeout ticks
===========================

``clk`` clocks everything except the tick prescaler, which runs on
``tmo_clk`` at 100 MHz. The prescaler counts 0 to 99. Its tick level rises
as the count wraps from 99 to 0 and falls as the count reaches 50. The
level crosses into the ``clk`` domain through a two-flop synchronizer, and
each rising edge of the synchronized level advances the 16-bit tick
counter by one. Falling edges are not counted, so a tick can be delayed but
never added.

7. Resets
=========

7.1 Core reset ``rst_n``
------------------------

``rst_n`` resets the whole ``clk`` domain and is also the ARESETn of both
streams, so the receive parser and the transmit scheduler restart on a
packet boundary with the block. It is asserted asynchronously and released
synchronously to ``clk`` by a two-flop reset synchronizer.

* While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low,
  so no beat is accepted or offered.
* A packet in mid-transfer on either stream is abandoned. A push cut short
  by the reset leaves no trace, and an egress copy cut short is not
  resumed.
* After release, an initialization sweep of 256 cycles marks every slot
  free and clears every subscriber bitmap. ``s_axis_tready`` stays low until
  it ends, which is at most 300 cycles after ``rst_n`` rises. The first beat
  offered after that is accepted in the first cycle that ``s_axis_tready``
  is high.
* Registers return to their reset values, counters and the tick counter to
  zero, and the row buffer is emptied. Partial sums in the banks are not
  cleared, because a new round adds into negative zero.
* The ``tmo_clk`` domain keeps running. The synchronized tick level is
  sampled afresh after release, and a level that is already high is not
  taken as a rising edge.

The minimum length of ``rst_n`` low is 16 cycles of ``clk``.

7.2 Timeout reset ``tmo_rst_n``
-------------------------------

``tmo_rst_n`` resets the prescaler and clears the tick level. It is
asserted asynchronously and released synchronously to ``tmo_clk``. The core
keeps its tick counter and slots, so a reset of this domain alone only
delays timeouts. The first tick after release comes 100 ``tmo_clk`` cycles
(1 us) after it. A reset while the level is high clears the level, and the
core sees a falling edge, which is not counted.

The minimum length of ``tmo_rst_n`` low is 4 cycles of ``tmo_clk``.

7.3 Both resets
---------------

Both resets may be asserted together, in any order and from any state. The
block then behaves as after 7.1, and the first tick follows 7.2.

8. Operating notes
==================

8.1 Sustained workload order
----------------------------

With W workers and R live rows, the sustained rate of one beat per cycle is
reached when worker ``w`` pushes, from its step ``w`` on, in its step ``s``,
row ``(s - w) mod R``, and the workers' pushes are interleaved one push
each in turn. Row ``r``
then receives its W pushes in W consecutive steps, and one row completes in
every W pushes. With S subscribers in each group and S at most W, the egress
needs 9S cycles for each completion, which is no more than the 9W cycles
between completions.

8.2 Scan
--------

``scan_en``, ``scan_in`` and ``scan_out`` are declared in the RTL.
``scan_en`` drives the test enable of every clock gate. ``scan_in`` is not
read and ``scan_out`` is driven low until the scan chains are stitched in
the layout.

9. Outcomes where requests meet
===============================

The table below gives the outcome wherever two requests can meet on one
slot, bank word, row buffer entry, bitmap or register.

=====================================  ==================================================================
Meeting                                Outcome
=====================================  ==================================================================
two pushes to one slot                 handled in ingress order; a push always sees the sum and count
                                       left by the push before it, at any spacing
push and collision on one slot         the collision leaves the slot, its count and its sum unchanged
push and flush row on one slot         ingress order; the flush row rechecks expiry, so either the
                                       flush sends the round and the push opens a new one, or the push
                                       joins the round and the flush row has no effect. Which of the
                                       two happens is free when the push and the expiry are within a
                                       few cycles of each other
completion and completion              copies leave in ingress order of the completing pushes
bitmap write and completion            the row uses the bitmap in force at its completing or flush
                                       header (3.3)
worker count write and a live round    the new count applies from the next push; a lowered count
                                       completes a round at its next push
timeout limit write and the scanner    the new limit applies from the next slot read
row buffer entries all held            a push or status header waits in the ingress register stage
                                       (3.6), and so does every packet behind it; a configuration
                                       write needs no entry
egress backpressure                    copies wait in their entries; once all three entries are held
                                       the ingress waits at the next push or status header
status read and counters               the reply counts every packet before it (5.2)
core reset and any transfer            the transfer is abandoned (7.1)
timeout reset and a tick               the tick is delayed, never added (7.2)
=====================================  ==================================================================
