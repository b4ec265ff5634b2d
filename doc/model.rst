.. ----------------------------------------------------------------------------
.. model.rst : Murphi models of the linked-list protocol
.. ----------------------------------------------------------------------------

===========================
Linked-List Protocol Models
===========================

1. Design
=========

The linked-list protocol of the store, the queue table and the dequeue
engine is checked with two Murphi models before their RTL is written. Both
are run by rumur. The first model treats the protocol as messages that
interleave in any order. The second model clocks the enqueue and dequeue
pipelines of the plan (section 4) one cycle per rule firing, with the queue
table, the write buffers, the free lists and the response credits. Both
models check the same four properties (ownership, data, order and freedom
from deadlock), and each fix of the design review that they touch has a
fault switch that removes it again.

1.1 Message model
-----------------

``model/eqm_messages.m`` holds the queue table (head, tail, count and tail
metadata), the descriptor and link SRAMs, the free lists of each bank
(fresh counter, cache and linked list through the link SRAM), one ingress
register, one chase per consumer and a scoreboard. Its rules are the
messages of the protocol, each handled atomically by its receiver.

* Allocation takes a row from the cache, else from the fresh counter, into
  the ingress register.
* Enqueue writes the descriptor, and either writes the link word of the old
  tail or, for an empty queue, writes the head.
* Reservation takes ``k = min(requested, count)`` events in one table write.
* A chase step reads the head entry, delivers it, advances and hands the
  entry to the free path. The last step writes the new head when the
  reservation left events behind.
* Free puts the row in the cache, or spills it to the SRAM list when the
  cache is full. Refill moves the list head into an empty cache.

Each message checks that the state it meets expects it. Examples are a
link write to an entry that already has a successor, a chase read outside
its reservation, a second free and a head write to an empty queue.

1.2 Pipeline model
------------------

``model/eqm_pipeline.m`` fires one rule per clock cycle. The rule
parameters are the inputs of that cycle: the event accepted at E1 and the
bank it is allocated from, a consumer request, ``cons_rsp_ready``, and a
bank taken by the chase of a consumer outside the model. The stages follow
the plan.

* E1 allocates the row. E2 updates tail and count in one cycle and merges
  with a D1b reservation on the same queue. E3 puts the descriptor write
  and the link write into the two-entry write buffer of their macro and
  raises the notification. E4 drives the doorbell.
* D0 holds the request. D1a picks it, D1b reserves and loads the chase, D2
  reads both macros of the bank of the entry, and D3 registers the link,
  puts the beat into the two-beat response buffer and frees the row.
* The chase read has first claim on its bank, except that a write whose
  buffer is full drains its oldest entry and takes the macro. Buffers drain
  in idle cycles, oldest first, and a chase read takes the youngest
  buffered write of its row. Spill and refill use the link macro last.
* The DSP core sleeps after a response shorter than its request, unless a
  doorbell came while the request was outstanding, and a doorbell wakes it.

2. Sizes
========

The sizes of the checked runs are listed in the following table. They are
the smallest at which the requests of each hazard collide.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
   * - Queues, consumers
     - 2, 2 (consumer c drains queue c)
     - 1, 1, plus the chase of a second consumer
   * - Producers
     - 2
     - 1
   * - Banks, rows per bank
     - 2, 2 (4 entries)
     - 2, 2 (4 entries)
   * - Free cache per bank
     - 1 row
     - 1 row, plus 1 spill register
   * - Write buffers
     - none (writes visible at once)
     - 2 entries per macro
   * - Response buffer
     - none (delivered at the chase step)
     - 2 beats with credits
   * - Largest request
     - 3 events
     - 3 events
   * - Sequence numbers
     - 4 per producer
     - 8
   * - State size
     - 242 bits
     - 383 bits

Sequence numbers are held relative to the counter of their producer, so a
post steps all stored copies of the numbers of that producer. This renames
the counter values and removes their copies of each state. Queues and
producers of the message model are symmetric (scalarsets).

3. Checks
=========

The properties are listed in the following table. A failed assertion,
invariant or liveness property, a deadlock, a read of an undefined value and
a cover point that is never reached all end the run with an error.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Each entry is counted once over the free structures (rows not yet
       handed out by the fresh counter, the cache, the spill register, the
       SRAM list walked by its links), the enqueue in flight, the chases and
       the queue lists.
   * - Data
     - The descriptor is modelled by the producer and sequence number of its
       event. Each delivered beat must equal the oldest posted event of its
       queue in descriptor, producer and sequence. Reads of data never
       written are errors.
   * - Order
     - The same scoreboard comparison, oldest first. The message model also
       walks each list by its links and compares it with the scoreboard.
   * - Count
     - The table count equals the posted and unreserved events of the queue.
   * - Doorbell (pipeline)
     - An enqueue that finds every earlier event of its queue reserved must
       raise a doorbell, and no other enqueue may. A sleeping core must have
       no unreserved event waiting unless a doorbell for it is in flight.
   * - Deadlock
     - From each state a state is reachable in which all queues are empty,
       all requests are answered and each bank can allocate. This covers a
       request getting its response and a producer posting when entries are
       free.
   * - Reach
     - Cover points for each case the models must contain (section 4).

4. Results
==========

The run of ``make model`` on 4 threads at commit 2d97256 printed the
following figures. The host was running the flow beside it, so run times
vary.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 2,555,264
     - 12,766,094
     - 64 s
     - No error found
   * - Pipeline model
     - 320,656
     - 1,855,730
     - 42 s
     - No error found

The verifiers ended with the following lines.

.. code-block:: text

   model eqm_messages
           2555264 states, 12766094 rules fired in 64s.
   model eqm_pipeline
           320656 states, 1855730 rules fired in 42s.

All cover points were reached. The counts of the cases that the pipeline
model must contain are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Case
     - Cover point
     - Hits
   * - Reservation one cycle before an enqueue (R1)
     - reservation in the cycle before an enqueue on its queue
     - 15,924
   * - Reservation in the cycle of an enqueue (R1, R2)
     - reservation in the cycle of an enqueue on its queue
     - 18,498
   * - Reservation one cycle after an enqueue (R1)
     - reservation in the cycle after an enqueue on its queue
     - 19,500
   * - Whole queue reserved by a merged write (R2)
     - whole queue reserved in the cycle of an enqueue
     - 12,974
   * - One event, larger request, merged count 1 to 1
     - one event reserved by a larger request in the cycle of an enqueue
     - 3,772
   * - Last event with the tail metadata of the table (R3)
     - last event takes the tail metadata from the table
     - 211,868
   * - Chase read of a buffered row (R4)
     - chase reads a row still in a write buffer
     - 36,652
   * - Consumer ready low in mid-batch (R5)
     - chase waits for a response credit
     - 70,232
   * - Spill and refill
     - spill to, refill from the SRAM free list
     - 98,136 and 89,760

5. Limits
=========

The models leave out the following, and these parts are not checked.

* The message model has no write buffers, response buffers or same-cycle
  table merges. It relies on the pipeline model for the rule that a write
  is visible to all reads that the table update enables.
* The pipeline model runs with one queue, one consumer and one producer.
  Back-to-back E1 grants stand for producers that race on one tail. The
  second consumer is reduced to its chase, which may take either bank every
  second cycle and owns no entries, so chases of two queues never share
  rows of the free lists. Two queues with one producer passed 8 million
  states in 280 s without finishing. Two producers on one queue took
  6,730,000 states and 208 s to search, and its liveness proof had settled
  3% of them when it was stopped.
* With two rows per bank the SRAM free list holds at most one row, so no
  refill follows a free-list link, and a freed row never meets a full cache
  and a waiting spill. Three rows per bank reach both. The pipeline model at
  three rows was stopped at the five-minute limit after 11,270,000 states
  without an error, and the message model at three rows passed 50 million
  states in eight minutes. Neither is a pass.
* A write into a full buffer takes the macro (10,504 hits), but never while
  the chase of the model waits for that bank.
* Arbitration fairness, E0 and D0 skid timing, ``LEVELS`` below 8, AXI
  registers, watermarks, interrupts and resets are not modelled.

6. Rules the specification must state
=====================================

The models could only be written after the following choices were made.
Rules 1, 3, 4, 5, 8 and 9 each stop a counterexample of section 7, beside
the fixes that the plan already states.

1. E2 and D1b see all table writes of the previous cycle to their queue,
   whether merged, a reservation alone or the head write of a chase.
   Reading the table flops in the stage (plan, section 4.3) does this. A
   forward of the previous enqueue alone, as the E2 line of the plan
   (section 4.1) can be read, misses a reservation one cycle before the
   enqueue.
2. D1b takes ``k = min(requested, count)`` from the count before a
   same-cycle enqueue, so the new event is never reserved by that request.
   The merged count is ``count - k + 1``.
3. When a reservation takes the whole count in the cycle of an enqueue, the
   merged write sets the head to the new entry, no link word is written to
   the old tail, and the chase writes no head. The chase writes the head
   only when ``k`` is less than the count, at the D3 of its last event.
4. A doorbell is raised for exactly those enqueues whose E2 finds
   ``count - k`` equal to zero, ``k`` being the same-cycle reservation. The
   case of one event reserved by a larger request while the next is
   enqueued (merged count 1 to 1) rings.
5. The head write of a chase lands in the cycle in which its last event
   enters the response buffer, ahead of the next reservation of that queue.
6. E3 writes enter the buffers at the end of E3, and a chase read forwards
   from the buffers only, taking the youngest matching write. The earliest
   read of an entry is two cycles after its E2.
7. Each event takes its response credit when it issues at D2, and the
   credit returns when its beat leaves at the port. An empty response takes
   one credit at D1b.
8. A freed row waits in one spill register per bank when the cache is full.
   The spill write uses the link macro only in a cycle with no chase read,
   no forced drain and an empty link write buffer. A refill needs the same
   and no row freed into that bank in that cycle, and it reads the SRAM
   directly.
9. A D3 chase whose freed row finds the cache full and the spill register
   occupied holds its beat and row until the register is free.
10. The SRAM list length is kept in a counter per bank, because the link
    word has no spare code for the end of the list. A refill follows a link
    only while the counter shows more rows.
11. Allocation takes the cache first, then the fresh counter. The bank is
    free to choose, and any bank with a row may be chosen.

7. Counterexamples
==================

Each fault switch removes one rule and was run by ``make model-faults``,
single-threaded so that the trace is a shortest one. All variants failed,
as listed in the following table, with the rule firings of each trace as
its steps. Cycles count from reset. An event accepted at E1 in cycle ``n``
reaches E2 in cycle ``n + 1``, and a request taken into D0 in cycle ``m``
reaches D1b in cycle ``m + 2``.

.. list-table::
   :header-rows: 1

   * - Switch
     - Rule removed
     - First failure
     - Steps
   * - messages ``BROKEN_R3``
     - Tail metadata copied into the chase (R3)
     - chase reads a link word that was never written
     - 4
   * - messages ``LATE_HEAD``
     - Rule 5, head write in the last step
     - reservation while the head write of its queue is in flight
     - 7
   * - pipeline ``BROKEN_R1``
     - Rule 1, forwarding of all writes (R1)
     - invariant "count equals the unreserved events" failed
     - 8
   * - pipeline ``BROKEN_R2``
     - Emptied decided on the merged count (R2)
     - chase reads an entry outside its reservation
     - 14
   * - pipeline ``PLAN_HEAD``
     - Rule 3, head set by the merged write (M1)
     - new head taken from a link that was never written
     - 9
   * - pipeline ``BROKEN_R3``
     - Tail metadata copied into the chase (R3)
     - chase reads a link word that was never written
     - 9
   * - pipeline ``BROKEN_R4``
     - Forwarding from the write buffers (R4)
     - chase reads a link word that was never written
     - 9
   * - pipeline ``BROKEN_R5``
     - Credit per issued event (R5)
     - response buffer overrun, beat lost
     - 13
   * - pipeline ``BROKEN_DOORBELL``
     - Rule 4, doorbell on ``count - k`` (S1)
     - no doorbell for an event that found every earlier event reserved
     - 8
   * - pipeline ``BROKEN_SPILL``
     - Rule 8, spill after the buffer drains
     - enqueue link write lands on a row of the free list
     - 13
   * - pipeline ``BROKEN_FREE``
     - Rule 9, D3 hold (run at three rows)
     - second spill in one bank
     - 13

The traces are the following.

* ``BROKEN_R3``. One event A is posted and reserved. A is the tail, so its
  link word was never written, and the chase takes producer and sequence
  from it. Both models fail the same way.
* ``LATE_HEAD``. Two events are posted and a request for one takes A. The
  head write of the chase is still in flight when the same consumer
  requests again, and the table head still points at A.
* ``BROKEN_R1``. A is posted in cycle 0 and a request for one is taken in
  cycle 4. B is posted in cycle 6, so its E2 in cycle 7 follows the
  reservation by one cycle. E2 uses its E1 read (count 1) and writes count 2
  for a queue that holds one event.
* ``BROKEN_R2``. A is posted in cycle 0, a request for one in cycle 4 and B
  in cycle 5, so D1b and E2 of B share cycle 6. D1b sees its own count 0 and
  leaves the head to the next enqueue, and E2 writes none because it saw
  count 1. The head stays on A, and the next request reads A again after A
  was freed.
* ``PLAN_HEAD``. The same stimulus with the head rule as the plan first
  wrote it.
  The merged count is 1, so the chase is to take the new head from the
  link word of A. That word is written by the E3 of B in cycle 7, the cycle of
  the chase read, so the chase reads the SRAM before the write exists.
* ``BROKEN_R4``. A is posted in cycle 0, and B and a request for one in
  cycle 4, so the reservation is one cycle after E2 of B. The chase reads
  A in cycle 7, when the link write of A (next B, with the producer and
  sequence of A) is still in the buffer and the SRAM row was never written.
* ``BROKEN_R5``. Three events are posted and a request for three is taken
  with ``cons_rsp_ready`` low throughout. The chase reads all three, and
  the third beat finds the two-beat buffer full.
* ``BROKEN_DOORBELL``. A is posted, a request for one is taken in cycle 4
  and B is posted in cycle 5. The merged count goes from 1 to 1, so a
  doorbell taken on the count before the enqueue is not raised, although
  A was reserved. With a request for more than one, the core would sleep
  after the short response with B waiting.
* ``BROKEN_SPILL``. A, B and C are posted in cycles 0, 3 and 4, with a
  request for two in cycle 4. The link write of B (next C) waits in the
  buffer of bank 0, because the other chase takes bank 0 in cycles 8 and 10
  and the chase reads B in cycle 9. B is freed into a full cache in cycle
  10 and spilled in cycle 11 ahead of that write, which drains in cycle 12
  onto the free-list word of B.
* ``BROKEN_FREE``. With three rows in bank 0, three events are posted and a
  request for three drains them. A goes to the cache and B to the spill
  register, the link macro is busy in cycles 11 and 12, and C is freed while
  B still waits.

8. Directed cases for the testbench
===================================

Each counterexample is repeated as a directed case at the ports of the
block. The cases use queue ``{core 0, level 0}``, producer port 0 and
consumer port 0, with no other traffic unless stated, so that the
uncontended latencies of the plan hold. A producer handshake in cycle ``P``
then reaches E2 in cycle ``P + 2``, and a request handshake in cycle ``R``
reaches D1b in cycle ``R + 2``. Each beat is checked by the scoreboard in
``cons_rsp_desc``, ``cons_rsp_producer`` and ``cons_rsp_sequence``.

The interface leaves free whether an event posted less than 8 cycles before
a request is in its response (interface, section 4.3). The expected outcomes
therefore accept both placements of such an event B, and check what holds
in both: each event arrives once and in order, and when B is left out of a
response that ends short, a doorbell for its level follows the post of B
(interface, section 5.1). With the rules of section 6 the models place B in
the later response in every case below.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - Tail metadata (``BROKEN_R3``)
     - Post A to the empty queue. After its doorbell, request one event
       (``cons_req_count`` 0).
     - One beat A with last set, the producer and sequence of A, and no
       unknown bit.
   * - Head write before the next request (``LATE_HEAD``)
     - Post A and B. Request one event, and request one event again as
       soon as ``cons_req_ready`` returns, twice more.
     - A, then B, then one beat with ``cons_rsp_empty`` and last set.
   * - Reservation one cycle before an enqueue (``BROKEN_R1``)
     - Post A. Request one event in cycle ``R`` and post B in cycle
       ``R + 1``. Then request eight events twice.
     - A, then B alone with last set, then an empty beat.
   * - Merged write followed by an enqueue (R1)
     - Post five events. Request two in cycle ``R``, and post F in cycle
       ``R`` and G in cycle ``R + 1``. Then request eight events three
       times.
     - The seven events once each and in order over the responses, then an
       empty beat.
   * - Whole queue reserved in the cycle of an enqueue (``BROKEN_R2``,
       ``PLAN_HEAD``)
     - Post A. Request one event in cycle ``R`` and post B in cycle ``R``.
       Then request eight events twice.
     - A once, then B once, then an empty beat. A is never delivered
       twice.
   * - Merged count 1 to 1 (``BROKEN_DOORBELL``)
     - Post A and wait for its doorbell. Request eight events in cycle
       ``R`` and post B in cycle ``R``. Request again only after a further
       doorbell.
     - When the response is A alone, ``doorbell_valid[0]`` rises with
       level 0 within 6 cycles of the post of B, and the next request
       returns B.
   * - Reservation one cycle after an enqueue (``BROKEN_R4``)
     - Post A. Post B in cycle ``R - 1`` and request one event in cycle
       ``R``. Then request eight events.
     - A with its own producer and sequence, then B alone.
   * - Ready low in mid-batch (``BROKEN_R5``)
     - Post three events. Request three and hold ``cons_rsp_ready`` low
       from the request for 20 cycles, then high. Repeat on consumers 0 to
       3 at once, each on its own core.
     - Each consumer receives its three events in order, last on the third,
       and ``cons_rsp_valid`` holds the first beat while ready is low.
   * - Spill behind a buffered link write (``BROKEN_SPILL``)
     - Post A, then B and C back to back, with a request for two one cycle
       after the post of C. Consumer 1 streams batches of eight from its
       own queue at the same time. Then post and drain 1,024 events on both
       queues, twice.
     - A and B, then all later events once each and in order per queue.
       The producers are not held off while fewer than 1,024 events are
       stored.
   * - Freed row with a full cache and a waiting spill (``BROKEN_FREE``)
     - Fill the store with 1,024 events over four queues, then drain them
       with batches of eight on four consumers at once while producer 0
       posts at full rate.
     - All events delivered once each and in order per queue, and the
       store accepts 1,024 events again afterwards.

The last two cases depend on bank timing that the ports do not control.
They find a lost or doubled row only after it is reused, so they pass in
the faulty design unless the reuse falls within the run.

9. Running
==========

The make targets are listed in the following table. Both build under
``build/model``, run each verifier with a 300 s limit, and fail on any
error, time-out or missing result. ``make model`` runs the verifiers on 4
threads and ``make model-faults`` on one.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``make model``
     - Generates, compiles (``-O2 -mcx16``) and runs both models, and prints
       the cover counts and the state counts.
   * - ``make model-faults``
     - Builds each fault variant with its switch set, runs it on one thread
       and fails unless each variant ends in a counterexample.
