.. ==================================================================
.. protocol_models.rst : Murphi models of the slot protocol and bank pipeline
.. ==================================================================

=====================================
Push aggregator protocol models
=====================================

The slot protocol and the bank read-modify-write pipeline are checked with
two explicit-state Murphi models in ``model/murphi/``, run by the Rumur
model checker. Each model is built at the smallest size at which requests
meet on one slot, one bank word and one row buffer entry. Every message
that a unit does not expect in its present state stops the check with an
error, and fields that carry no meaning in a state are undefined so that
they do not multiply the states.

1. Models
=========

1.1 Slot protocol
-----------------

``slot_protocol.m`` models one slot and two keys that hash to it, two
subscribers, a worker count of 1 to 3 and the three row buffer entries.
The units exchange messages in the order of the hardware.

* The ingress accepts a push (either key), a worker count write (1, 2 or
  3), a subscriber bitmap write (any of the four bitmaps) or a flush row.
  A push or flush row is accepted only with a free entry, which it holds
  from then on.
* The directory takes one header at a time and acts as in the table of
  section 3.1 of the interface specification: allocate, hit, collision,
  and completion when the count after increment is at least W. A flush row
  rechecks that the slot is live and expired.
* The adder array applies the directory's operations in order to the
  partial sum and fills the entry in two steps, header and first beat, then
  the eighth beat.
* The replicator sends copies from entries in its own order queue, each
  copy in two steps (start, last beat), and the egress takes beats at any
  time, which models backpressure.
* The timeout is abstract. A live slot may expire at any step, a push
  restamps it, and the scanner may raise one flush request for an expired
  live slot whenever the directory is idle.

The partial sum is abstracted to the round that owns it (a one-bit tag,
flipped at each allocation) and the number of pushes added. The checks are
listed below.

=============  ==================================================================
Property       Check
=============  ==================================================================
ownership      a push adds only into the sum of its own round, and an entry receives
               an outcome, row data or copies only while a packet holds it
data           the sum holds exactly the round's pushes when the row leaves for the
               entry (the count of a result or flush)
order          copies leave in the ingress order of the packets that caused them, in
               ascending subscriber order, to the bitmap accepted before the
               completing or flushing header, and the worker count used at a push
               is the last one written before it in the stream
completion     no live round passes the worker count without completing
flush          an effective flush row takes only a round that is expired at its own
               directory access
deadlock       no state without an enabled rule, and from every state the row buffer
               can drain (liveness)
=============  ==================================================================

1.2 Bank pipeline
-----------------

``bank_pipeline.m`` advances one clock edge per rule. Keys 0 and 1 are two
hot rows in slots 0 and 1, and key 2 collides with key 0 in slot 0. At each
edge at which the ingress is between packets, a push header, a flush row
header (expired or not at its recheck), a worker count write (1 or 2) or
nothing may start. A push or flush row then holds the ingress for nine
edges, so headers of rows are at least 9 cycles apart, and the spacing
grows by one for each configuration packet or idle cycle in between.

Beat ``j`` of a row whose header is at the ingress register on edge ``h``
passes the stages of the plan's pipeline table at the edges below.

======  ===============  =========================================================
Stage   Edge             Modelled action
======  ===============  =========================================================
RD      h + 2 + j        bank request registered, tracker entry created
BR      h + 3 + j (e0)   SRAM samples word {slot, j div 4} of bank j mod 4
RQ      e1               read data registered
OS      e2               operand is negative zero on a round's first push, else RQ
A1-A3   e3 to e5         addition of one push, or of nothing for a flush row
WB      e6               sum registered
BW      e7               bank write, or e8 from the write buffer when a read holds
                         the port at e7
======  ===============  =========================================================

The directory SRAM samples the read address at h + 1, the outcome is loaded
into the hazard tracker at h + 3, and the entry is written back at h + 5.
The tracker holds, for every beat from RD to BW, its slot, beat, round flag
and write enable. There is no forwarded-sum input. A bank word holds the
number of pushes added in its round, or a garbage value before its first
write. The checks are listed below.

======================================  ======================================================
Check                                   Fails when
======================================  ======================================================
read before pending write (R5)          a word is sampled while a tracker entry or the write
                                        buffer holds a write to it
write buffer                            a write is deferred while the buffer is full, or a
                                        deferred write meets a read again
new-round select                        the zero operand is not selected exactly on the first
                                        push of a round, as derived in ingress order
operand                                 the operand differs from the sum left by the round's
                                        previous push
directory port                          a header's directory read meets a write-back on one
                                        edge, or a write-back is still pending at the next
                                        outcome
outcome order                           an operand is selected before its directory outcome
======================================  ======================================================

2. Results
==========

The sizes of the two models are given in the table below.

==================  ==================================================================
Model               Size
==================  ==================================================================
``slot_protocol``   1 slot, 2 keys, 2 subscribers, W of 1 to 3, 3 row buffer entries,
                    1 header and 1 array operation in flight
``bank_pipeline``   2 slots, 3 keys, 4 banks, 8 beats a row, W of 1 or 2, 1 write
                    buffer entry a bank
==================  ==================================================================

Both models were run with Rumur 2025.02.02, the generated C compiled with
``-O2 -mcx16`` and checked with four threads. The results are given in the
table below. The fault run of section 3 takes about three minutes.

==================  ===========  ============  =========  ==========================
Model               States       Rules fired   Run time   Result
==================  ===========  ============  =========  ==========================
``slot_protocol``   4,439,120    16,073,736    63 s       no error, liveness proved
``bank_pipeline``   147,274      289,600       1 s        no error
==================  ===========  ============  =========  ==========================

Cover properties confirm that the hard cases are reached. In the slot
model these are a worker count lowered below a live round's count, all
three entries held with no copy to send, and a copy started before its row
is complete. In the pipeline model they are a deferred write, a new-round
zero selected while the previous round's write is still in flight, and a
collision beat beside a pending write of its slot. A cover that is never
hit fails the run.

The write buffer is used only when a row header follows the previous row
header by exactly 11 cycles. The next row's first read of bank k then meets
the write of beat k + 4, and the deferred write lands one edge later. Reads
of one bank are at least 4 cycles apart, so a deferred write never meets a
second read.

With one transport register in front of the bank port (write at e8, from
the buffer at e9) the pipeline model also finds no error (180,722 states).
The write buffer is then used at a header spacing of 12 cycles, and the
same word is never read again within 9 cycles of a deferred write. A
forwarded input is needed only when the plain write moves to e9, which the
fault run of section 3 shows.

3. Deliberate faults
====================

Each check was seen to fail on a fault that is applied as a patch from
``model/murphi/faults/``. The faults and the errors they raise are listed
below, with the trace that Rumur reported, cut to its essential steps.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Fault (patch)
     - Error raised
     - Trace
   * - completion on count = W (``slot_complete_on_equal``)
     - round passed the worker count without completing
     - W = 2, push A, W = 1, push A (count 2 does not complete), push A,
       push A
   * - flush row without expiry recheck (``slot_flush_without_recheck``)
     - flush row took a round that a later push had joined
     - W = 3, push A, push A accepted, the slot expires and the scanner
       requests a flush before that push reaches the directory, the push
       restamps the round, the flush row takes it
   * - empty-bitmap row held until a last copy (``slot_empty_row_held``)
     - liveness, row buffer drains
     - bitmap empty, W = 1, three pushes complete, every entry stays held
       and the fourth push is never accepted
   * - bank write at e9 (``bank_write_at_e9``)
     - word read before its pending write lands
     - push key 1 at edge 0 and at edge 9, beat 0 of the second read at
       edge 12 while the first's write is still in flight
   * - directory write-back at h + 10 (``bank_directory_write_late``)
     - directory read and write on one edge
     - push at edge 0 and push at edge 9 (any slots), the second's read
       meets the first's write-back at edge 10
   * - directory write-back at h + 10, read given priority
       (``bank_stale_directory_read``)
     - new-round operand not selected exactly on a round's first push
     - W = 2 at edge 0, push A at edges 1 and 10, the second push reads
       the slot as free and selects zero although it joins the round
   * - row takes its bitmap at its first beat (``slot_bitmap_at_fill``)
     - queued rows are held
     - bitmap 0b10, push A completes (W = 1) and is queued for one copy,
       bitmap 0b00 is written before the row's first beat, the entry is
       released as an empty row while the replicator still holds it

4. Limits of the models
=======================

The slot model keeps one header and one array operation in flight, which
already lets every unit run ahead of or behind the others. With two of
each, the state search ended without error after 54.3 million states
(about 190 s), but the liveness pass did not end within five minutes, so
the committed model keeps one of each. With one header in flight a
configuration write cannot be accepted while a push waits for the
directory, so stream order between the ingress and the directory is
checked only in that larger run. The following are left out:

* status reads and the event counters,
* timeout limit writes and tick arithmetic, which are replaced by the
  abstract expiry,
* worker count writes of 0 and of more than 64 (register decoding only),
* malformed packets, padding and resets,
* more than one slot, group or bank, and the exact timing of copies.

The pipeline model leaves out the timeout scanner (a flush row may start at
any packet boundary instead), the row buffer and egress, the bitmap, and
worker counts above 2. Both models check the protocol only. The arithmetic
is checked by the reference model and the testbench.

5. Decisions for the specification
==================================

The models needed nine rules that the specification did not state at
first. Those seen at the ports (flush insertion and waiting, one flush
request at a time, stale scanner reads, a lowered worker count) are now in
the interface specification, sections 3.1 and 3.5. Those of the pipeline
(the directory write-back within 8 edges of its read, and the bank write
allowed at e8 without a forwarded input) are in the plan, section 3. The
replicator's queue holds only rows that have a copy to send, collision
beats and flush rows without effect read the bank but never write it, and
a worker count write reaches its register one edge after its header.

6. Testbench cases
==================

Every counterexample above, and the hard cases reached by the covers,
gives a testbench case. Keys A and C hash to one slot, and key B to
another. Cycle numbers are ingress header cycles with ``s_axis_tready``
high. A push occupies 9 cycles and a configuration write 1, so a push at
cycle n is followed by the next packet at cycle n + 9 at the earliest. The
cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Case
     - Stimulus
     - Expected
   * - TC1
     - W = 2 at 0, bitmap 0b11 for the group at 1, push A at 2, W = 1 at
       11, push A at 12, push A at 21
     - result with count 2 to subscribers 0 and 1, then a result with
       count 1 holding only the third push
   * - TC2
     - W = 3 at 0, push A at 1, push A at 10, W = 1 at 19, push A at 20
     - result with count 3 at the third push
   * - TC3
     - W = 3, L = 2, push A at 0, then a second push A offered at each
       offset from 10 cycles before to 150 cycles after the tick edge at
       which the slot expires (one run each), third push A 100 cycles
       after the second
     - either a flush with count 1 and no result at the third push, or no
       flush and a result with count 3 at the third push. Never a flush
       with count 2 within 1 us of the second push
   * - TC4
     - bitmap of the group left at 0, W = 1, pushes of A, B, A, B at 0,
       9, 18, 27 and a status read at 36, with ``m_axis_tready`` low
       until cycle 200
     - ``s_axis_tready`` high throughout, no row copy, the status reply
       shows 4 completed
   * - TC5
     - W = 8, push A at 0, 9, 18, ... 63, lane values distinct powers of
       two in each push
     - one result equal to the exact sum, tracker assertion never fires
   * - TC6
     - as TC5 with spacings 10, 11 and 12 (one or more configuration
       writes of W = 8 in the gaps)
     - as TC5, and spacing 11 uses the write buffer
   * - TC7
     - W = 2, push A at 0, 9, 18 and 27 with different values, some lanes
       -0 and subnormal
     - two results with count 2, the first the exact sum of pushes 1 and
       2, the second of pushes 3 and 4 (zero operand at pushes 1 and 3
       only)
   * - TC8
     - W = 1, push A at 0 and push B at 9, repeated 32 times
     - every result equal to its own push bit for bit
   * - TC9
     - W = 2, push A at 0, push C at 9 with -0, NaN payloads and
       infinities, push A at 18
     - collision copy to the host with C's beats bit for bit, then A's
       result equal to the sum of its two pushes
   * - TC10
     - W = 1, bitmap 0b11 at 0, push A at 1, bitmap 0b01 at 10, push A at
       11, with ``m_axis_tready`` low until cycle 60
     - first result to subscribers 0 and 1, second to subscriber 0 only

TC1 and TC2 come from the completion fault, TC3 from the flush recheck
fault, TC4 from the empty-bitmap fault, TC5 and TC6 from the bank write at
e9, TC7 and TC8 from the two directory write-back faults, and TC10 from the
bitmap fault. TC9 covers the collision beside a pending write, which the
pipeline model reaches without error.

7. Running
==========

``model/murphi/run.sh`` generates, compiles and runs both models in
``build/murphi/`` and fails if either reports an error, leaves a cover
unhit, or does not finish within 300 seconds. ``run.sh faults`` applies
each patch in ``model/murphi/faults/`` and fails unless every fault is
caught. ``model/murphi/model.mk`` gives the make targets ``model`` and
``model-faults`` for the top Makefile. The models run outside CI, and need
the ``rumur`` package and a C compiler.
