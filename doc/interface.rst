.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and behaviour of the EQM
.. ----------------------------------------------------------------------------

==================================
EQM Event Queue Manager: Interface
==================================

1. Overview
===========

The event queue manager (EQM) takes 64-bit event descriptors from twelve
producer ports and holds them in 64 queues, one for each pair of a DSP core
(0 to 7) and a priority level (0 to ``LEVELS`` - 1). Each of the eight cores
drains its own queues in batches through its consumer port, and is told of new
work by a doorbell and an interrupt line. Thresholds, masks and status are
reached through an AXI4-Lite slave. The store holds 1,024 events.

The block is built with ``LEVELS`` = 8. The queue number on every port is
``{core[2:0], level[2:0]}``, so the port widths do not depend on ``LEVELS``.
A queue whose level is at or above ``LEVELS`` is an invalid queue. With
``LEVELS`` = 8 no invalid queue exists, and the rules for invalid queues
below apply to builds with 6 or 7 levels.

All timing in this document is counted in cycles of ``clk`` unless stated
otherwise. Cycle 0 of a transfer is the rising edge of ``clk`` at which both
valid and ready are sampled high. A latency of ``N`` cycles means that the
output is first sampled high at the ``N``-th rising edge after cycle 0.

2. Ports
========

The ports are listed in the following table. Buses are packed with producer
``p``, consumer ``c`` or core ``c`` at the lowest index (for example
``prod_desc[64*p +: 64]`` and ``cons_req_level[3*c +: 3]``).

==========================  =====  ===  ======  ===============================================
Port                        Width  Dir  Clock   Meaning
==========================  =====  ===  ======  ===============================================
``clk``                     1      in   --      Core clock, 860.16 MHz
``rst_n``                   1      in   async   Core reset, active low
``aclk``                    1      in   --      AXI clock, 430.08 MHz, divided from ``clk``
``aresetn``                 1      in   async   AXI reset, active low
``prod_valid``              12     in   clk     Producer event valid
``prod_ready``              12     out  clk     Producer event accepted
``prod_queue``              72     in   clk     Queue number ``{core, level}``, 6 bits per producer
``prod_desc``               768    in   clk     Event descriptor, 64 bits per producer
``cons_req_valid``          8      in   clk     Dequeue request valid
``cons_req_ready``          8      out  clk     Dequeue request accepted
``cons_req_level``          24     in   clk     Level to drain, 3 bits per consumer
``cons_req_count``          24     in   clk     Events requested minus one, 3 bits per consumer
``cons_rsp_valid``          8      out  clk     Response beat valid
``cons_rsp_ready``          8      in   clk     Response beat accepted
``cons_rsp_desc``           512    out  clk     Event descriptor, 64 bits per consumer
``cons_rsp_producer``       32     out  clk     Producer number of the event, 4 bits per consumer
``cons_rsp_sequence``       144    out  clk     Sequence number of the event, 18 bits per consumer
``cons_rsp_last``           8      out  clk     Last beat of the response
``cons_rsp_empty``          8      out  clk     Beat carries no event
``irq``                     8      out  clk     Interrupt per core, level sensitive, active high
``doorbell_valid``          8      out  clk     Doorbell per core, one cycle
``doorbell_level``          24     out  clk     Level that became nonempty, 3 bits per core
``s_axi_awaddr``            12     in   aclk    Write address
``s_axi_awprot``            3      in   aclk    Ignored
``s_axi_awvalid``           1      in   aclk    Write address valid
``s_axi_awready``           1      out  aclk    Write address accepted
``s_axi_wdata``             32     in   aclk    Write data
``s_axi_wstrb``             4      in   aclk    Write byte strobes
``s_axi_wvalid``            1      in   aclk    Write data valid
``s_axi_wready``            1      out  aclk    Write data accepted
``s_axi_bresp``             2      out  aclk    Write response
``s_axi_bvalid``            1      out  aclk    Write response valid
``s_axi_bready``            1      in   aclk    Write response accepted
``s_axi_araddr``            12     in   aclk    Read address
``s_axi_arprot``            3      in   aclk    Ignored
``s_axi_arvalid``           1      in   aclk    Read address valid
``s_axi_arready``           1      out  aclk    Read address accepted
``s_axi_rdata``             32     out  aclk    Read data
``s_axi_rresp``             2      out  aclk    Read response
``s_axi_rvalid``            1      out  aclk    Read data valid
``s_axi_rready``            1      in   aclk    Read data accepted
``scan_mode``               1      in   --      Test mode, 0 in function
``scan_en``                 1      in   --      Scan shift enable, 0 in function
``scan_in``                 16     in   --      Scan chain inputs
``scan_out``                16     out  --      Scan chain outputs
==========================  =====  ===  ======  ===============================================

Every rising edge of ``aclk`` coincides with a rising edge of ``clk``. The
two clocks are synchronous and no signal between them is synchronized. In
function ``scan_mode`` and ``scan_en`` are held at 0 and ``scan_in`` is
ignored. All handshakes follow the AXI rule: a source that asserts valid
holds valid and its payload unchanged until the cycle of the handshake, and a
ready output can be high while valid is low.

3. Producer ports
=================

3.1 Posting an event
--------------------

A producer posts one event per handshake on ``prod_valid`` and
``prod_ready``. The event carries its descriptor and queue number. Each
producer port has a two-entry input buffer, and ``prod_ready`` is high while
that buffer has room. The twelve buffers are served by a round-robin
arbiter at one event per cycle over the block. While a store entry is free,
an event handed over is served after at most 23 other events.

Each accepted event to a valid queue is stamped with the producer number
(0 to 11) and the producer's sequence number. The sequence number is an 18-bit
count of the producer's accepted events to valid queues, starting at 0 after
the core reset and wrapping from 262,143 to 0.

3.2 Order
---------

Events of one producer to one queue are delivered in the order posted.
Events of different producers to one queue are delivered in the order in
which the arbiter served them, and that order is free: it is not specified
which of several producers posting in the same cycle is served first. No
order exists between queues.

3.3 Store full
--------------

An event takes one store entry from the cycle it is served until the chase
reads it out for a response beat. The chase reads at most one event ahead
of the beat at the port. While no entry is free, the arbiter serves
no producer, the input buffers fill, and each producer can hand over at most
two further events, which wait in its buffer until entries are freed. The
order in which the waiting producers are then served is free, but each
waiting producer is served within 12 freed entries. No event is
ever dropped for want of space. All 1,024 entries can hold events.

3.4 Invalid queue
-----------------

An event posted to a queue whose level is at or above ``LEVELS`` is accepted
at the port and discarded when it reaches the head of the producer's input
buffer, whether or not a store entry is free. It takes no store entry
and no sequence number, rings no doorbell, and sets the producer's bit in
``DROP_STATUS``. No invalid queue exists with ``LEVELS`` = 8.

4. Consumer ports
=================

4.1 Requests
------------

Consumer ``c`` drains the queues of core ``c`` only. A request names a level
and asks for ``cons_req_count`` + 1 events (one to eight). Each consumer has
one request in progress at a time: ``cons_req_ready`` is low from the cycle
after a request handshake until the cycle after the handshake of that
request's last beat.

4.2 Responses
-------------

A request to a queue holding ``n`` available events is answered with
``k = min(cons_req_count + 1, n)`` beats, oldest event first. Each beat
carries the event's descriptor, producer number and sequence number, and the
``k``-th beat has ``cons_rsp_last`` set. ``cons_rsp_empty`` is 0 on these
beats.

A request to a queue with no available event, or to a level at or above
``LEVELS``, is answered with one beat that has ``cons_rsp_empty`` and
``cons_rsp_last`` set and ``cons_rsp_desc``, ``cons_rsp_producer`` and
``cons_rsp_sequence`` at 0. Such a request changes no queue.

The payload is defined only while ``cons_rsp_valid`` is high, and is held
unchanged while a beat waits for ``cons_rsp_ready``. A consumer may hold
``cons_rsp_ready`` low for any number of cycles. No event is lost or
repeated while it does.

4.3 Available events
--------------------

The events of a request are reserved from its queue in one step, a few
cycles after the request handshake. An event is available to a reservation
once its enqueue has reached the queue table, and stops being available once
a reservation takes it. An event whose producer handshake comes at least 8
cycles before a request handshake, or 32 cycles while events of other
producers wait at the arbiter, is available to that request, provided that a
store entry was free from its handshake until it was served and that no
other request on its queue is in progress. For events posted closer to the
request the outcome is free: each is either in this response or left
for a later one, and the order of section 3.2 still holds.

4.4 Throughput and latency
--------------------------

The figures in the following table hold at the ports.

=============================================  ========  ===========================================
Figure                                         Limit     Condition
=============================================  ========  ===========================================
Enqueue rate                                   >= 0.9    Events per cycle, sustained workload
Dequeue rate                                   >= 0.9    Events per cycle, sustained workload
Doorbell latency                               <= 6      Cycles, producer handshake to doorbell
First event latency                            <= 6      Cycles, request handshake to first beat valid
Batch interval                                 <= 2      Cycles per event within one response
=============================================  ========  ===========================================

The sustained workload has all twelve producers posting to queues spread
over all cores, with offered load above one event per cycle, and all eight
consumers requesting eight events whenever they can, with ``cons_rsp_ready``
high. The two latencies hold without contention: the producer or consumer is
the only active one from 32 cycles before its handshake to 6 cycles after
it, a store entry is free, and the queue is empty before the event, or holds
events before the request. An empty response also comes within 6 cycles
without contention.

Under contention the two latencies grow by the cycles that the event or the
request waits. An event waits at the arbiter one cycle for each event served
before it (section 3.1) and for each cycle in which no entry can be given
out. A request waits at the scheduler one cycle for each request of another
consumer taken before it, at most 7, since the scheduler is round robin. Its
first read then waits at its bank one cycle for each read of another
consumer granted before it, at most 7 in a row, since each bank's arbiter is
round robin, and for each cycle in which the bank's SRAMs take a write whose
buffer is full or its free list holds a row that it cannot store.

The batch interval holds while no other consumer has a response in
progress, with ``cons_rsp_ready`` high, also while producers post to other
queues, and is measured as the cycles from the first to the last beat of a
response divided by ``k`` - 1. The chases of several consumers share each
bank's one read per cycle, and while they do the dequeue rate applies, not
the batch interval.

5. Doorbells and interrupts
===========================

5.1 Nonempty events
-------------------

A queue becomes nonempty when an event is added to it while it has no
available event. An event added in the same cycle as a reservation that
takes every earlier available event also makes the queue nonempty, because
the core then sees the earlier events drained and waits for a doorbell. A
request that finds no available event is no reservation and changes nothing
here.

On each nonempty event of queue ``{c, l}``:

* the queue's bit ``l`` of ``PENDING[c]`` is set,
* if bit ``l`` of ``DOORBELL_ENABLE[c]`` is set, ``doorbell_valid[c]`` is
  high for one cycle with ``doorbell_level[3*c +: 3]`` equal to ``l``.

At most one nonempty event happens in a cycle over the whole block.
``doorbell_level[3*c +: 3]`` is 0 in every cycle in which
``doorbell_valid[c]`` is low.

5.2 High watermark
------------------

``WATERMARK[q]`` holds a threshold ``t``, and 0 disables the queue's
watermark. A threshold above 1,024 is never met. When an enqueue raises the number of available events of
queue ``{c, l}`` to exactly ``t``, bit ``8 + l`` of ``PENDING[c]`` is set.
An enqueue that meets a reservation in the same cycle never raises the
number, so it sets no watermark bit.

5.3 Interrupts
--------------

``irq[c]`` is high while any bit of ``PENDING[c] & IRQ_ENABLE[c]`` is set.
It rises at most one cycle after the pending bit is set, which is also the
cycle of the doorbell or one cycle after it. Pending bits are set whatever
the enables are, and are cleared only by writing 1 to them through AXI.
``irq`` follows a write of ``IRQ_ENABLE`` or a clear of ``PENDING`` by the
cycle in which that write's response is valid. A
bit that is set by the hardware in the same cycle as it is cleared stays set.
A doorbell that comes while a response to the same core is in progress is
not lost, because its pending bit stays set until software clears it.

6. AXI4-Lite slave
==================

6.1 Accesses
------------

The slave serves one access at a time. A write is accepted only with its
address and data together: ``s_axi_awready`` and ``s_axi_wready`` are high in
the same ``aclk`` cycle, and only when both valids are high. When a read and
a write are both waiting, the write is served first. A write is waiting once
both its valids are high. Address bits [1:0] are
ignored, and a byte lane whose strobe is 0 is not written. ``s_axi_awprot``
and ``s_axi_arprot`` are ignored. Every access completes within 16 ``aclk``
cycles of its address handshake, counted while the response ready is high.

The responses are listed in the following table.

===================================================  =============  =====================
Access                                               Response       Read data
===================================================  =============  =====================
Read or write of a register in section 7             OKAY (0b00)    Register value
Write of a read-only register                        OKAY (0b00)    --
Register of a queue at a level at or above LEVELS    OKAY (0b00)    0, writes ignored
Address not in section 7                             SLVERR (0b10)  0
Access cut short by a core reset (section 8)         SLVERR (0b10)  0
===================================================  =============  =====================

6.2 Meeting the hardware
------------------------

A read of a register that the hardware changes while the access is in
progress returns the value held at one rising edge of ``clk`` between the
address handshake and the response, which edge being free. A write of
``WATERMARK``, ``IRQ_ENABLE`` or ``DOORBELL_ENABLE`` applies to every event
that reaches the queue table after the write response, and the outcome for
events already in the enqueue pipeline is free.

7. Registers
============

The registers are listed in the following table. Offsets are in bytes; ``c``
is a core from 0 to 7 and ``q`` is a queue number ``{c, l}`` from 0 to 63.
Bits not named read 0 and are not written.

=======================  ===================  ======  =================  =================================================
Name                     Offset               Access  Reset              Fields
=======================  ===================  ======  =================  =================================================
``ID``                   0x000                RO      0x4551_4D01        Block identifier
``CONFIG``               0x004                RO      see fields         [3:0] ``LEVELS``, [15:8] cores (8), [26:16] entries (1,024)
``FREE_COUNT``           0x008                RO      1,024              [10:0] free store entries
``DROP_STATUS``          0x00C                W1C     0                  [11:0] producer posted to an invalid queue
``BANK_FREE[b]``         0x010 + 4b           RO      256                [8:0] free rows of bank b (0 to 3)
``PENDING[c]``           0x100 + 16c          W1C     0                  [7:0] nonempty by level, [15:8] watermark by level
``IRQ_ENABLE[c]``        0x104 + 16c          RW      0                  [7:0] nonempty by level, [15:8] watermark by level
``DOORBELL_ENABLE[c]``   0x108 + 16c          RW      0xFF               [7:0] doorbell by level, reset 1 for each valid level
``WATERMARK[q]``         0x400 + 4q           RW      0                  [10:0] threshold, 0 disabled
``COUNT[q]``             0x600 + 4q           RO      0                  [10:0] available events of the queue
=======================  ===================  ======  =================  =================================================

``FREE_COUNT`` and ``BANK_FREE`` count entries that belong to no queue, no
chase and no event in the enqueue pipeline. The split over the banks is the
allocator's choice: each ``BANK_FREE`` is at most 256, and the four add up to
``FREE_COUNT`` while the block is idle. In ``PENDING``, ``IRQ_ENABLE`` and
``DOORBELL_ENABLE`` the bits of levels at or above ``LEVELS`` read 0 and are
not written. Offsets 0x10C + 16c are not in the map.

8. Resets
=========

Reset times count rising edges of the pin's clock from the first edge that
samples its new level, which is cycle 0 as in section 1.

8.1 Core reset
--------------

``rst_n`` resets every register on ``clk``: all queues become empty, every
entry becomes free, sequence numbers return to 0 and the registers of
section 7 return to their reset values. ``rst_n`` is synchronized inside by
two flip-flops, so it takes effect at the ports within 3 cycles of its
falling edge and is released within 3 cycles of its rising edge. From the
cycle it takes effect, ``prod_ready``, ``cons_req_ready``,
``cons_rsp_valid``, ``doorbell_valid`` and ``irq`` are low, and they stay
low until it is released. Events in the store and in the input buffers are
lost. The contents of the SRAMs are not cleared.

While the core domain is in reset, the AXI slave holds ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` low. These outputs are ``aclk``
registers, so they fall at the first ``aclk`` edge after the core reset takes
effect, which is within 4 cycles of the falling edge of ``rst_n``. An access
that was accepted but has no response at the port when the core reset takes
effect ends with SLVERR, and a read so cut short returns 0. A response
already at the port keeps its OKAY.

``rst_n`` must stay low for at least 16 cycles of ``clk``. That covers the
synchronizer, the enqueue and dequeue pipelines, the clock gates (whose
enables include the reset) and the crossing to the AXI slave.

8.2 AXI reset
-------------

``aresetn`` resets the AXI slave and the registers that carry an access
between the two clocks. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low while it is
in effect. An access in progress is abandoned and gets no response. A write
abandoned so either takes effect or does not, and which is free. The core
domain, its registers and the event traffic are not disturbed.

``aresetn`` is synchronized inside by two ``aclk`` flip-flops, takes effect
within 3 ``aclk`` cycles of its falling edge and is released within 3
``aclk`` cycles of its rising edge. It must stay low for at least 8 cycles of
``aclk``.

8.3 Both resets
---------------

No port accepts a transfer while the logic behind it is in reset. The AXI
slave accepts an access only when neither domain is in reset. After both
resets are released, the first handshake on each port is served normally,
whatever cycle it comes in. The AXI ready outputs rise for a waiting access
within 4 cycles of the rising edge of ``rst_n`` and within 3 ``aclk`` cycles
of that of ``aresetn``.

9. Requests that meet
=====================

The outcomes where requests can meet on one address or resource are listed
in the following table.

========================================================  =====================================================================
Case                                                      Outcome
========================================================  =====================================================================
Several producers post to one queue in one cycle          Served one per cycle in round-robin order, which is free (3.2)
Enqueue and reservation on one queue in one cycle         One merged update; the reservation takes only earlier events
Reservation takes every event as an enqueue arrives       The new event is available and is a nonempty event (5.1)
Enqueue and watermark threshold met with a reservation    No watermark event (5.2)
A chase reads an entry whose writes are still buffered    The buffered data is returned; the SRAM write order is free
Two consumers request the same core                       Not possible, a consumer drains only its own core
AXI write-1-to-clear and a hardware set of one bit        The bit stays set (5.3)
AXI read of a count that changes in that cycle            Either value (6.2)
Event posted less than 8 or 32 cycles before a request    In this response or a later one (4.3)
Core reset during an AXI access                           SLVERR (8.1)
AXI reset during an AXI access                            No response, a write may or may not apply (8.2)
========================================================  =====================================================================
