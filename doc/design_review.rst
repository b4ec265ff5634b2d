.. ----------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their cover
.. ----------------------------------------------------------------------------

======================================
EQM Event Queue Manager: Design Review
======================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below shows a failing case of the plan as first
written. The fix is in the plan or the interface document, and the last
column names the test or run that covers it. Findings S1 and S2 come from a
second reading of the plan, and M1 from the Murphi pipeline model, which
checked the fix of R2 cycle by cycle.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Queue of 5; an enqueue and a reservation of 2 meet. The table is written 4, the next enqueue forwards its own 6 and writes 7; later chases read unwritten links
     - Critical
     - One merged queue-table write; both pipelines forward the merged value (plan 4.3)
     - Murphi pipeline model; bench run ``test=races``
   * - R2
     - Queue holds B; a reservation of 1 meets an enqueue of C. No head is written, B is delivered twice and C is lost
     - Critical
     - Emptiness decided on the merged count; the chase writes the new head after its last event (plan 4.3)
     - Murphi pipeline model; bench run ``test=races``
   * - R3
     - The last event of a drained queue has no link word, so its producer and sequence read as X
     - Serious
     - A reservation of the tail copies producer and sequence from the table into the chase (plan 3.1)
     - Bench scoreboard on every beat; four-state run
   * - R4
     - Bank arbitration had no order; link writes over the chase cost 20 to 35% of dequeue cycles
     - Critical
     - Chase first; two-entry write buffer per macro with forwarding to the chase (plan 3.3)
     - Bench runs ``test=workload``, ``test=batch``, ``test=races``
   * - R5
     - Credits counted at reservation only; a batch of 8 with ready low after the first beat drops events 3 to 8
     - Serious
     - Each issued event takes a credit; a chase without one holds (plan 4.2)
     - Bench run ``test=backpressure``
   * - R6
     - Clock gates held closed during reset leave gated registers at power-up values
     - Serious
     - Every gate's enable includes its domain's reset (plan 5.2)
     - Bench run ``test=reset``; gate-level runs from random starts; four-state run
   * - R7
     - An AXI access meets a reset of one domain: a read accepted as the core enters reset never completes; after an AXI reset the old response is returned
     - Serious
     - Ready low while the core is in reset; SLVERR for an access cut short; crossing registers cleared by either reset (interface 8)
     - Bench run ``test=reset``
   * - R8
     - One-cycle D1 needs about 1,390 ps against 1,162.574 ps and shares its count register with E2
     - Serious
     - D1 split into D1a and D1b; latency stays 5 (plan 4.2)
     - Placed timing of D1b and E2 in runs/; bench run ``test=latency``
   * - R9
     - A request for a level at or above ``LEVELS`` had no outcome and could start a chase
     - Moderate
     - One empty beat, no chase (interface 4.2)
     - Reference model test; not reachable with ``LEVELS`` = 8
   * - S1
     - A one-event queue meets a request for 8 and an enqueue of B; the count goes 1 to 1, no doorbell rings and the core sleeps with B queued
     - Serious
     - Such an enqueue is a nonempty event (interface 5.1)
     - Murphi pipeline model; bench run ``test=races``; reference model test
   * - M1
     - Plan fix of R2 as first written: a reservation takes every earlier event while C is enqueued; the chase writes the head from the old tail's link word, which is read one cycle before the enqueue writes it
     - Serious
     - The enqueue writes the new head itself and no link word is written (plan 4.3)
     - Murphi pipeline model; bench run ``test=races``
   * - S2
     - An event to an invalid level takes an entry that no queue frees; after 1,024 such posts every producer is blocked
     - Moderate
     - Accepted and discarded before allocation, with a ``DROP_STATUS`` bit (interface 3.4)
     - Reference model test; not reachable with ``LEVELS`` = 8

2. Checked without fault
========================

The port budgets (607.6, 487.6, 662.6 and 1127.1 ps), the macro area against
the outline, the pin counts per edge, the two-cycle chase path, SRAM hold
with an early clock tap, the scan entry and exit, and the clock rounding of
2 x 1162.574 ps against 2325.149 ps were worked through with no fault found.
