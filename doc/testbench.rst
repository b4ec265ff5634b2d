.. ----------------------------------------------------------------------------
.. testbench.rst : test plan and results of the EQM testbench
.. ----------------------------------------------------------------------------

==================================
EQM Event Queue Manager: Testbench
==================================

1. Design
=========

The testbench ``eqm_tb`` (``tb/eqm_tb_pkg.sv`` and ``tb/eqm_tb.sv``) is the
self-checking top level of the EQM. It instantiates the block once as
``dut``, drives every input port and checks every output against the EQM
Interface document alone. It uses no parameter override, no hierarchical
reference into the design, no DPI and no file output. Each run is selected by
the plusarg ``+test=NAME``, random choices follow ``+seed=N``, and the clock
period follows ``+period_ns`` (default 1.162574 ns).

``clk`` toggles every half period. ``aclk`` toggles at every rising edge of
``clk``, so its period is twice that of ``clk`` and each of its rising edges
coincides with one of ``clk``. Inputs are driven one eighth of a period after
a rising edge, and outputs are sampled at the rising edge before the design's
registers update. A handshake is therefore counted in the cycle of
Interface section 1, and a latency of ``N`` is the number of rising edges from
that cycle to the first edge at which the output is sampled high.

The checking is done by a monitor that runs at every rising edge of ``clk``
and keeps a model of the block built from the port traffic. Producer,
consumer and AXI agents drive the ports from queues of directed items or from
random generators. Every run ends by draining every queue, requesting every
level once more, and reading ``FREE_COUNT``, ``BANK_FREE`` and ``PENDING``,
so that a lost or repeated event fails the run that caused it. The last line
of a run is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run that
exceeds its cycle budget with ``BENCH FAIL``, and a run stops after 40
errors.

``scripts/run_bench.sh`` builds the bench with Verilator under
``build/bench/`` and runs every plusargs entry of ``design.json``, or the
entries given as arguments. It compiles the kit's fakeram models through a
copy in which a write replaces the row instead of being ORed into it, uses
``tb/models/ICGx1_ASAP7_75t_L.v`` for the clock gate, and starts every run
from random state (``--x-initial unique`` and ``+verilator+rand+reset+2``).
It prints one line per run and a final ``N passed, N failed`` line, and
returns non-zero on any failure.

2. Checks
=========

The monitor applies the rules in the following table in every cycle in which
the Interface defines the output. Section numbers refer to the EQM Interface
document.

========================================================  =========================================================  =======
Check                                                     Rule                                                       Section
========================================================  =========================================================  =======
Producer stamp                                            Producer number and 18-bit sequence on every beat equal    3.1
                                                          the producer and its count of accepted posts
Order                                                     Each beat is the oldest undelivered event of its           3.2
                                                          producer on that queue; a skipped or unknown event fails
Loss and duplication                                      Every accepted event is delivered exactly once by the      3.3, 4.2
                                                          final drain
Input buffer                                              With the store not full, ``prod_ready`` is high once the   3.1
                                                          producer has handed over nothing for 48 cycles
Request ready                                             ``cons_req_ready`` low from the cycle after a request      4.1
                                                          handshake through its last beat, high in the next cycle
Beats                                                     ``k`` beats with ``k`` at most the request, ``last`` on    4.2
                                                          the ``k``-th only, ``empty`` only on a single beat with
                                                          ``last`` and a zero payload
Hold                                                      Valid and payload unchanged while a beat waits for         2, 4.2
                                                          ``cons_rsp_ready``
Availability                                              A short or empty answer leaves no event posted 8 or more   4.3
                                                          cycles before the request without contention
Latencies                                                 Doorbell and first beat within 6 cycles whenever the       4.4
                                                          post or request is uncontended
Batch interval                                            At most 2 cycles per event when ``cons_rsp_ready`` stays   4.4
                                                          high, no other consumer is active and no post goes to
                                                          the same queue
Doorbells                                                 At most one per cycle, ``doorbell_level`` 0 while          5.1
                                                          ``doorbell_valid`` is low, and each doorbell matched to a
                                                          nonempty event (section 4 of this document)
PENDING and ``irq``                                       ``PENDING`` reads and ``irq`` follow a model of the        5.2, 5.3
                                                          pending bits, clears and enables
AXI protocol                                              ``awready`` equal to ``wready`` and high only with both    6.1
                                                          valids, one access at a time, a waiting write ahead of a
                                                          read, responses held, response within 16 ``aclk`` cycles
Registers                                                 Reset values, masks, read-only and W1C behaviour, SLVERR   6.1, 7
                                                          and zero data for unmapped offsets, counts within the
                                                          values the model allows during the access
Core reset                                                Ports of section 8.1 low from 3 cycles after ``rst_n`` is  8.1
                                                          sampled low until it is sampled high, AXI readies low
                                                          from 4 cycles, SLVERR and zero data for an access whose
                                                          response came after the reset took effect
AXI reset                                                 AXI readies and response valids low from 3 ``aclk``        8.2
                                                          cycles, no response for an abandoned access, traffic
                                                          checked as usual through it
========================================================  =========================================================  =======

With ``LEVELS`` = 8 every queue number is a valid queue, so the rules for
invalid queues and levels (Interface sections 3.4 and 4.2, review findings R9
and S2) are not reachable and no run exercises them. ``DROP_STATUS`` is
checked to read 0 throughout.

3. Runs
=======

The runs are listed in the following table. Each run starts with both resets
and ends with the drain and final reads of section 1.

===  =========================  ===========================================================  ==========================================================  ============
No.  Plusargs                   Drives                                                       Checks beyond section 2                                     Covers
===  =========================  ===========================================================  ==========================================================  ============
1    ``+test=workload``         12 producers at 15% each over all 64 queues (1.8 events      Enqueue and dequeue rate over 4,000 cycles after 600 of     4.4, R4
                                offered per cycle), 8 consumers asking 8 events of their     warm-up, at least 0.9 each; software polling of
                                fullest level whenever idle, ``cons_rsp_ready`` high         ``PENDING`` with W1C clears and ``COUNT`` reads
2    ``+test=latency``          12 trials of one post to an empty queue and one request      Doorbell and first beat within 6 cycles in every trial      4.4, R8
                                with nothing else active; a request to an empty queue        and an empty answer to the empty queue
3    ``+test=batch``            8 trials: 10 events of one queue, then a request for 8       All 8 events returned, at most 2 cycles per event           4.4, R4
                                while the other producers post to all other queues
4    ``+test=full``             All producers posting until the store and buffers are        1,048 posts accepted, ``FREE_COUNT`` and ``BANK_FREE`` 0,   3.3, 3.2
                                full; one entry freed; 1,023 then 1,024 events from one      ``COUNT`` summing to 1,024, one post let in per freed
                                producer; twelve producers on one queue for 1,500 cycles;    entry, ``FREE_COUNT`` 1 one short of full, round-robin
                                16 rounds in which the consumers drain faster than the       shares within 4 events, 1,048 events held and
                                producers feed for 150 to 400 cycles, then stop while the    ``FREE_COUNT`` 0 after every refill
                                producers fill the store again
5    ``+test=races``            Offset sweeps of a request against a post on one queue:      The second-review case: B either in the answer or later     4.3, 5.1,
                                5 events and a request for 2, 1 event and a request for 1,   with a doorbell and ``PENDING``; a watermark bit exactly    5.2, 9, R1,
                                A and a request for 8 (offsets -6 to 8), a watermark of 3    when the third event was taken; every outcome checked by    R2, R3, R4,
                                on 2 events, a post followed by a request after 0 to 8       the scoreboard and the drain                                S1
                                cycles, and 48 back-to-back posts to a queue being drained
6    ``+test=backpressure``     5 consumers holding ``cons_rsp_ready`` low after beat 1 to   Nothing lost or repeated, payload held while waiting        4.2, R5
                                3 of every batch for 60 to 220 cycles, then at random,
                                while 7 producers keep their queues fed
7    ``+test=axi``              Every register, unmapped offsets, low address bits, byte     Reset values, masks and W1C, RO writes ignored, SLVERR,     5, 6, 7
                                strobes, W and AW in either order, slow response readies,    write served first, doorbell masking, ``irq`` enable,
                                a read and a write presented together, doorbell and          watermark at exactly the threshold, a W1C meeting a set
                                watermark sequences, a W1C swept against a post, reads
                                under traffic
8    ``+test=reset +seed=1``    Both resets at their minimum lengths from random state,      Reset values, first post, request and access after the      8, R6, R7
                                with a post, a request and a read waiting; core reset alone  resets served normally; SLVERR and zero data for an
                                falling 0 to 11 cycles after a read or a write is issued,    access cut short, the old value with OKAY otherwise, no
                                from before its address handshake to after its response; an  response after an AXI reset, registers at reset values
                                access waiting through a core reset; AXI reset alone 0 to 5  after each core reset, traffic through an AXI reset
                                aclk cycles after an access is issued; both together 0 to 7  undisturbed
                                cycles after; posts and requests in the first cycles after
                                a core reset; random traffic throughout
9    ``+test=reset +seed=2``    As run 8 with other random traffic                           As run 8                                                    8, R6, R7
10   ``+test=random +seed=1``   10 phases of 700 to 1,300 cycles with random producer        All checks of section 2 under random traffic, with random   all
                                rates and queue sets, consumer policies, ready patterns,     payload on idle inputs and random ``scan_in``
                                AXI reads and writes, a core or AXI reset or both in about
                                a third of the phases, and new enables and watermarks
                                between phases
11   ``+test=random +seed=2``   As run 10                                                    As run 10                                                   all
12   ``+test=random +seed=3``   As run 10                                                    As run 10                                                   all
===  =========================  ===========================================================  ==========================================================  ============

4. Rules that the checker derives
=================================

Where the Interface leaves timing free, the bench checks the outcome rather
than the cycle, as follows.

An event counts as uncontended when no other producer posts from 24 cycles
before its handshake to 8 cycles after it and the store holds at most 1,000
events. Twelve input buffers of two entries can hold an event back at the
arbiter for up to 24 cycles, and a full store holds it indefinitely
(Interface section 3.3), so the 8-cycle availability rule of Interface
section 4.3 and the latency limits are applied to uncontended events only.
The latency limits also require that no consumer is active, and for the
first beat that no producer posts, from 8 cycles before the handshake.
These windows are shorter than the Interface's 32 cycles before the
handshake, so the bench applies the limits in some cases that the
Interface leaves free.

Doorbells of a queue are matched in order to the events that start a
response. The first event of a queue, and the first event after a short or
empty answer, must ring (Interface section 5.1); the first event after a
full answer may ring. A doorbell must come after its event's handshake and
after the previous request on the queue, and no later than 6 cycles after
the event's first beat, since the event reached the queue table before it
was reserved. ``DOORBELL_ENABLE`` values in force over that window decide
whether a doorbell is allowed or required.

A ``PENDING`` bit is known when its last change is certain: a doorbell sets
its bit by the next cycle, a W1C clears it by the write response when no
doorbell or post of that queue comes near the write, and a core reset clears
every bit. A watermark bit must be set once the available count was surely
below the threshold and then surely reached it with the consumer idle, and
it may be set whenever the count may have crossed the threshold. ``irq``
must follow the known bits and the enable two cycles after they settle.
``COUNT`` and ``FREE_COUNT`` reads must lie within the values the model
allows over the access, and must be exact when no post or consumer activity
has happened for 32 cycles.

5. Reading of the specification
===============================

The bench takes the following readings where the Interface can be read in
more than one way.

* ``cons_req_ready`` is checked low from the cycle after the request
  handshake through the cycle of the last beat's handshake, and high in the
  cycle after it (Interface section 4.1).
* Reset times are counted as Interface section 8 counts them: the cycle in
  which ``rst_n`` is first sampled low is cycle 0, the ports of
  section 8.1 are low from cycle 3 and the AXI readies from cycle 4, and all
  are low through the cycle in which ``rst_n`` is first sampled high.
* An access is cut short when its response first appears after the core
  reset has taken effect, at the latest 3 cycles after ``rst_n`` is first
  sampled low. A response that appears no later than that may carry either
  OKAY with the old value or SLVERR with zero data (Interface section 8.1).
* ``irq`` rises by the second cycle after the doorbell, one cycle for the
  pending bit and one for ``irq`` (Interface section 5.3). After a write of
  ``PENDING`` or ``IRQ_ENABLE`` the bench lets ``irq`` follow up to two
  cycles after the write's response, where Interface section 5.3 asks for
  the cycle of the response; the tighter figure is not checked (section 8).
* The batch interval is checked only while one consumer is active, as
  Interface section 4.4 asks.
* The 8-cycle rule of Interface section 4.3 is applied to uncontended
  events only (section 4), and its 32-cycle figure is not checked.
* All 1,024 entries must hold events after any earlier traffic, not only
  after a reset (Interface section 3.3). The full run therefore fills the
  store again each time the consumers stop in the middle of a drain, while
  freed entries are still on their way back to the free lists, and expects
  1,048 events held (1,024 entries and two in each input buffer).

6. Results
==========

The measured figures are listed in the following table, from the bench
check of run R24's sign-off (``signoff run signoff/eqm.toml``), which runs
the bench on the RTL of ``rtl/files.txt``.

===========================  ========  ========  ================
Figure                       Measured  Limit     Run
===========================  ========  ========  ================
Enqueue rate                 1.000     >= 0.9    ``test=workload``
Dequeue rate                 1.001     >= 0.9    ``test=workload``
Doorbell latency             5         <= 6      ``test=latency``
First event latency          5         <= 6      ``test=latency``
Batch interval               2.000     <= 2      ``test=batch``
===========================  ========  ========  ================

Sign-off's bench check recorded the same five figures in run R17. The
dequeue rate can exceed one event per cycle over a window, because the
response buffers filled before the window drain into it.

The run times of ``scripts/run_bench.sh`` with ``BENCH_JOBS=2`` at commit
10b6b66 are listed in the following table. The build took 45.2 s with two
jobs, and the twelve runs took 24.7 s together, against the 40 s that
sign-off allows, on a machine that was running the flow beside them. The
same script at commit d5eac8f, with the same bench, gave 24.2 s.

=========================  ======  ======
Run                        Cycles  Time
=========================  ======  ======
``test=workload``          5,583   1.2 s
``test=latency``           1,323   0.3 s
``test=batch``             1,247   0.3 s
``test=full``              20,665  5.2 s
``test=races``             8,591   2.0 s
``test=backpressure``      3,669   1.0 s
``test=axi``               9,077   1.8 s
``test=reset +seed=1``     5,729   1.4 s
``test=reset +seed=2``     5,729   1.5 s
``test=random +seed=1``    12,957  3.2 s
``test=random +seed=2``    14,857  3.6 s
``test=random +seed=3``    13,177  3.1 s
=========================  ======  ======

The full run is slower per cycle than the others because the monitor
tracks more than a thousand stored events for most of it.

7. Mutation results
===================

The mutation check of ``signoff/eqm.toml`` gave the results in the following
table for two draws. The columns before and after are the bench without and
with the refill rounds of the full run. The figures after are those that
sign-off recorded in run R17 (draw 1, the default draw) and those of
``signoff run signoff/eqm.toml --only mutants --seed 2`` at commit 2d97256
(draw 2), which left the same survivors as the table below. The function
checks at commit d5eac8f, on the RTL that run R20 signed off, gave the same
figures and the same survivors for draw 1.

====  ===============  ===============  ===============  ===============
Draw  All, before      All, after       Control, before  Control, after
====  ===============  ===============  ===============  ===============
1     29 of 30         29 of 30         18 of 20         18 of 20
2     28 of 30         28 of 30         18 of 20         19 of 20
====  ===============  ===============  ===============  ===============

The refill rounds of the full run catch mutant 97 of draw 2. It leaves a
freed row of bank 2 in the spill register when an allocation takes a cached
row first. That row and every row on the bank's linked free list then
cannot be allocated until more rows of the bank are freed, so a store filled
without dequeue traffic holds fewer than 1,024 events.

The surviving mutants change nothing that the Interface defines, for the
reasons in the following table.

====  ====  ==============================================  ===================================================
Draw  No.   Mutant                                          Reason it is not seen at the ports
====  ====  ==============================================  ===================================================
1     19    Reset value of the consumer 0 response          Bit 2 of ``cons_rsp_sequence[17:0]`` is 1 from the
            metadata register, bit 2 set                    core reset until the first beat of consumer 0,
                                                            while ``cons_rsp_valid[0]`` is low and the payload
                                                            is not defined (4.2). Every beat loads the
                                                            register before it is valid.
1     101   Chase load clock gate of consumer 2 without     The four registers behind the gate have no reset
            reset in its enable                             value, and they are read only while a chase is in
                                                            progress, which loaded them when it started. The
                                                            loads during reset reach no output.
1     104   Cache slot 3 of bank 3 loaded on every push     Slot 3 is read only while the cache holds four
                                                            rows. The push that brings the cache to four rows,
                                                            and a push that meets an allocation while it holds
                                                            four, both write the slot with the right row.
2     7     Chase arbiter of bank 3 always ranks            The order in which chases of different consumers
            consumer 0 above the others                     share a bank is not defined, and no limit under
                                                            contention is given (4.4)
2     102   Chase arbiter of bank 0 never rotates           As mutant 7
2     12    ``aresetn`` ignored while ``scan_mode`` is 1    ``scan_mode`` is 0 in function (2)
====  ====  ==============================================  ===================================================

In the property checks below, mutants 101 and 104 change no output, so no
test at the ports can catch them. Mutant 19 changes an output only where the Interface leaves
it free. The RTL as written does hold the payload at 0 while
``cons_rsp_valid`` is low, because the head register loads zeros at the
handshake of a beat that no other beat follows. The Interface does not
promise this, so a check of it would be a rule of the bench's own, and the
bench has none.

The three survivors of draw 1 were applied to a copy of the RTL, and every
output port was compared in every cycle of the twelve runs against the RTL
as written, from random and from all-ones starts. Mutants 101 and 104 gave
identical traces. Mutant 19 differed only in that bit of consumer 0 while
``cons_rsp_valid[0]`` was low. This trace comparison was run once, at commit
d5eac8f, and its script is not kept.

The property checks of the three survivors are kept in
``tests/cases/formal/`` and run by ``make mutant-proofs``. Each check is a
miter of one module as written against a copy that carries one mutant, proved
with SymbiYosys by k-induction on smtbmc with Z3. The copy is made under the
build folder by applying a patch from ``tests/cases/formal/mutants/`` to a
copy of the RTL file, so ``rtl/`` is never changed. The clock gates keep the
latch of their behavioural model, so a solver step is half a clock cycle, and
the depth of 20 steps spans 10 cycles. The properties proved hold in every
cycle after the first reset and are listed in the following table.

=======  ==================================  ===========================================================
Mutant   Miter                               Property proved
=======  ==================================  ===========================================================
104      ``free_list_miter``, free list      Every output equals that of the RTL as written.
101      ``dequeue_load_miter``, dequeue     Every output equals that of the RTL as written, except
         engine                              ``head_write_level`` of consumer 2 while
                                             ``head_write_valid[2]`` is low. ``takes_tail``,
                                             ``tail_meta``, ``head_write`` and ``chase_level`` of
                                             consumer 2 equal their unmutated values while a chase or
                                             head write of consumer 2 is in progress.
19       ``dequeue_meta_miter``, dequeue     Every output equals that of the RTL as written, except
         engine                              ``cons_rsp_producer`` and ``cons_rsp_sequence`` of
                                             consumer 0 while ``cons_rsp_valid[0]`` is low.
                                             ``head_meta`` of consumer 0 equals its unmutated value
                                             while its head entry is valid.
=======  ==================================  ===========================================================

The induction is closed by asserting that every other register of the two
copies is equal, together with two invariants of the RTL as written. The
free list cache never holds more than four rows, and the second response
entry of consumer 0 is valid only with its head entry. The queue table reads
``head_write_level`` only together with ``head_write_valid``, so mutant 101
changes no port of the block, but that last step was read from the RTL and
is not part of the proof.

The two copies start from one power-up state, which is otherwise free, and
see a reset in the first cycle. After that ``reset`` is free and may come at
any time for any number of cycles, and ``scan_en`` is 0. The other inputs
are free and may change at every step, apart from the rules of
``eqm_store``, which are assumed. A chase grant goes only to a consumer that
requests one. The free list gets an allocation only while a row is
available, a released row only while ``release_ready`` is high, a spill
grant only with a spill request and no release, and a refill grant only with
a refill request and neither a spill request nor a release. The answers of
the queue table to a reservation are free. The response buffer assertion in
``eqm_dequeue`` is removed from the two dequeue miters, because it holds only
with credit invariants that they do not carry, and it is still checked in
every bench run. The spill register assertion in ``eqm_free_list`` stays in
its miter and is proved there.

Each survivor is also run in cover mode, which must reach the state in which
its mutant differs from the RTL as written. For mutant 104 the push that
fills the cache meets a slot 3 that differs, for mutant 101 a chase of
consumer 2 starts while its load registers differ, and for mutant 19 the
first beat after a reset enters a head entry whose metadata differs. Each is
reached at step 7.

Each miter was also run on a mutant of the same module that the bench
catches in draw 1. The proof must fail with a counterexample from the first
reset, and a bounded run of 20 steps that keeps only the assertions on
outputs must fail too, so that its trace shows a difference at an output of
the module. The results are given in the following table. The bench was
built once on each patched copy and failed the run named in the table, and
it passed all twelve runs on each of the three survivors' patches.

====  ===============================================  ===================  ======================================  =======================================
No.   Mutant                                           Caught by            Proof                                   Outputs only
====  ===============================================  ===================  ======================================  =======================================
5     ``push_slot[1]`` of the free list stuck at 1     ``test=batch``       Fails at step 3 on ``take_row``         Fails at step 3 on ``take_row``
30    ``tail_meta[8]`` of consumer 5 stuck at 1        ``test=latency``     Fails at step 1 on ``second_meta``,     Fails at step 13 on
                                                                            loaded during the reset                 ``cons_rsp_sequence`` of consumer 5
96    ``~head_valid`` inverted in the head load of     ``test=latency``     Fails at step 9 on ``cons_rsp_last``    Fails at step 9 on ``cons_rsp_last``
      consumer 3                                                            and ``cons_rsp_empty``                  and ``cons_rsp_empty``
====  ===============================================  ===================  ======================================  =======================================

``make mutant-proofs`` runs the twelve jobs one after another, each on at
most two processes, and each job stops at 900 s. It fails on any result other
than the expected one, which includes a time-out, an undecided induction, a
counterexample outside the miter's own assertions and a patch that does not
apply. On top of commit 49e8e5e it passed in 166 s, of which the proofs of
mutants 104, 101 and 19 took 1 s, 32 s and 41 s. It is not part of
``make test``.

These checks cover each module alone under the rules above, not the whole
block, and the rules were read from ``eqm_store`` rather than proved of it.
Each patch restates its mutant in the source as the sign-off command
describes it, and that it equals the command's netlist change was not
checked beyond the bench verdicts above. The proofs start both copies from
one power-up state, so they say nothing of two copies that power up
differently.

8. Not covered
==============

The sequence number wrap from 262,143 to 0 needs 262,144 posts from one
producer and is not run. The monitor does not check the following figures
of the Interface: the 23 events that can be served before a posted event
and the 12 freed entries within which a waiting producer is served
(sections 3.1 and 3.3), the chase's read-ahead of one event (section 3.3),
the 32-cycle availability figure (section 4.3), the empty response's 6
cycles and the waits that contention adds to the latencies (section 4.4),
``irq`` by the cycle of a write's response (section 5.3) and the AXI
readies' rise for an access waiting through a reset (section 8.3). Scan
mode is not exercised, since the Interface
holds ``scan_mode`` and ``scan_en`` at 0 in function, and ``scan_out`` is
not checked. Invalid queues and levels do not exist with ``LEVELS`` = 8.

9. Simulator notes
==================

Three faults of Verilator 5.046 shape the code. An array of queues indexed by
a variable loses its contents unless the array size is a power of two, so
the per-producer arrays have 16 slots. Any variable changed inside a loop
that constructs a class object keeps the value it had before the loop, so
event and response records are kept in arrays rather than objects, and no
object is built inside a loop. Both sides of ``&&`` can be evaluated for
one-bit terms, so an object handle is tested before any member is read.
Loops carry ``unroll_disable`` and the test sequences are class methods, so
that the bench compiles in seconds instead of minutes.
