Painswick-IOCU design review
============================

Each case below failed when the plan was worked through, step by step,
against the requirements. The DR cases come from the first plan, before any
design work, and the R2 cases from the plan as fixed, once the tracker's entry
life and the DMA write path had been worked out in detail. The R3 cases come
from the review of the architecture that holds a tracker entry only for the
memory round trip, with snoop slots ahead of the tracker and return rows
behind it. Every fix is part of
the specification, and the last column names the test or run that covers the
case.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - Core 0 holds A in M and core 1 reads A. Core 0 supplies the line and
       goes to I, but its dirty answer also set the shared flag, so core 1
       installed S over a stale memory line and a silent eviction lost the data.
     - serious
     - The shared flag comes from ``CLEAN`` answers only, and a reader that a
       dirty core supplies installs M (the MMCC paper, Section 3, Table 3).
     - ``model/iocu_messages.m``, ``+test=review`` (case dr1)
   * - DR-2
     - Cores 0 and 1 both upgrade A from S. Core 0 wins and writes the line.
       Core 1's upgrade then runs as a plain invalidation, core 0 loses its
       dirty line, and core 1 writes into a stale copy.
     - serious
     - The requester answers its own snoop. An upgrade whose requester answers
       ``MISS`` is retried as ``RDX`` with a fill, and a core never answers
       ``RETRY`` because of its own queued request.
     - ``model/iocu_messages.m``, ``+test=review`` (case dr2)
   * - DR-3
     - A DMA write to A is granted ahead of core 0's writeback of A and writes
       memory. The writeback, run unsnooped, then writes the old data over it.
       Answering ``RETRY`` instead only retries the DMA write to its limit.
     - serious
     - A line in a writeback buffer is answered ``DIRTY``, never ``RETRY``. The
       writeback is snooped to its own writer and ends with ``DONE`` and no
       memory write when the writer answers ``MISS``.
     - ``model/iocu_messages.m``, ``+test=review`` (case dr3)
   * - DR-4
     - A 17-line DMA read of dirty lines has its first line blocked behind a
       core's ``RDX``. Lines 1 to 16 are pulled into all 16 intervention slots
       and can never leave the port ahead of line 0, which finds no slot.
     - serious
     - A line pulled for a DMA read goes into its entry's own read-return row.
       The intervention buffer holds only core fills, writebacks and merges.
     - ``+test=stress`` (case dr4)
   * - DR-5
     - At depth 32 and a 120-cycle round trip, an entry that also spends about
       16 cycles in the block gives 136 / 32 = 4.25 cycles per line, and a
       workload at 3 cycles per entry can never show it.
     - serious
     - The memory read leaves with the first snoop, a read entry retires once
       its line is in, and a second run measures the longest allowed round
       trip. What remains of the miss is R2-6.
     - ``+test=workload``, ``+test=limit``
   * - DR-6
     - Entry 5 (line A) retires while a request to A is in stage 3 and matches
       it. The request is written as waiting on entry 5 after its wake-up has
       passed, so it waits forever and every later request to A queues behind
       it.
     - serious
     - Retirements are forwarded into stages 3 and 4, and a waiting entry is
       eligible in any cycle in which its predecessor is gone.
     - ``model/iocu_pipeline.m``, ``+test=review`` (case dr6)
   * - DR-7
     - A core leaves reset with two credits and sends a miss before the IOCU's
       reset stages have released, so the request and its credit are lost. A
       reset in mid-traffic drops queued requests without their credits, and
       memory responses for old IDs land on new entries.
     - serious
     - ``core_rst_n`` also resets every attached interface, as ARESETn does for
       AXI. Cores leave reset with no credits and receive them after the last
       reset stage.
     - ``+test=reset``
   * - DR-8
     - A crypto engine reads 4 KB and holds RREADY low. Its lines take all 32
       entries, and every other port and core stops. The arbiter could also
       grant with no free entry.
     - serious
     - At most ``READ_CAP`` lines with undelivered data per DMA port, and grants
       only while the free entries cover the requests in stages 3 and 4.
     - ``model/iocu_pipeline.m``, ``+test=stress`` (case dr8)
   * - DR-9
     - The SRAM Liberty charges about 4.6 mW of clock power per macro, and
       sign-off adds the required SRAM figures on top, so the IR analysis
       counts about 58 mW of SRAM power instead of 20 mW.
     - serious
     - Run-time SRAM views without internal and leakage power, made by a script
       at build time, never committed, and named in the sign-off configuration.
     - the sign-off power report
   * - DR-10
     - A DMA write is snooped before all its strobes have arrived. An aligned
       write with one all-zero beat is taken as a full line, and the dirty data
       for that beat is never pulled.
     - moderate
     - A DMA write always pulls a dirty line, and the merge by byte mask
       decides.
     - ``+test=review`` (case dr10)
   * - R2-1
     - Entry 5 (line A) retires and its number is reused for a new request to
       A, which links behind entry 9, the one still linked to the old entry 5.
       Entries 5 and 9 then wait for each other.
     - serious
     - The predecessor link is cleared when its target retires, including a
       link written in the same cycle.
     - ``model/iocu_pipeline.m``, ``+test=review`` (case a)
   * - R2-2
     - Core 0's read of A retires when the line is in the buffer. Core 1's
       ``RDX`` of A is snooped before core 0's fill arrives, core 0 answers
       ``MISS``, and both cores end up owning A.
     - serious
     - A core read stays in the match until the last beat of its fill has left.
     - ``model/iocu_pipeline.m``, ``+test=review`` (case b)
   * - R2-3
     - Core 5 supplies core 2's read of A, and entry 7 is freed while its
       memory read of A is still out. Entry 7 is reused for a DMA read of B,
       and A's late data is returned as B.
     - serious
     - One memory read per transaction, issued at its first snoop and never
       repeated on retry, and the entry is freed only after that read has
       returned.
     - ``model/iocu_pipeline.m``, ``+test=stress`` (case c), ``+test=retry``
   * - R2-4
     - Core 0 answers ``DIRTY`` for A and drops its copy, but core 3 answers
       ``RETRY``. Nothing is pulled, and the only current copy of A is gone.
     - serious
     - Cores change state only at a combined response that is neither ``RETRY``
       nor ``FAILED``, and hold stores to the line between their answer and
       that response.
     - ``+test=retry`` (case d), ``model/iocu_messages.m``
   * - R2-5
     - DMA write lines took tracker entries before their W data had arrived.
       Slow masters on six ports with long bursts hold every entry, and the
       cores stop.
     - serious
     - Per-port write slots (``WRITE_SLOTS`` = 5), with write data and byte
       masks indexed by slot. A write line is arbitrated only when complete.
     - ``+test=stress`` (case e)
   * - R2-6
     - At the longest allowed round trip (103 cycles at depth 26) an entry may
       spend only one cycle of its life outside the round trip. Every read and
       write spends more, so the memory port moves less than one line every
       four cycles.
     - serious
     - A tracker entry, and its AXI ID, is held only from the AR or AW register
       to the last read beat or write response, and the ID can be on the port
       again in the next cycle. Snooping, waiting, the pull and the delivery
       move into snoop slots and return rows, which take part in the match.
     - ``+test=limit``, ``model/iocu_pipeline.m``
   * - R3-1
     - The memory holds W back while sixteen pulled ``DMA_WR`` lines wait for
       their W beats. A seventeenth ``DMA_WR`` to a line held in M is answered
       ``DIRTY``, and the IOCU answers ``RETRY``, which the interface's
       combining order did not allow and whose count it did not state.
     - serious
     - The interface states the rule: such a ``RETRY`` comes only while at
       least 16 pulled write lines lack their last W beat, counts in k for the
       backoff and not toward ``RETRY_LIMIT``. The sizing table counts the wait
       for an entry and W backpressure in the slot's life.
     - ``+test=review`` (case r3_1)
   * - R3-2
     - Reads alone keep the R channel busy. Memory beats that wait in the beat
       queue during a pull never drain, so the next pull into a return row,
       which needs an empty queue, waits for ever, and its line stays blocked.
       The rule that a pull needs two free rows starves the same way when rows
       bind.
     - serious
     - While a pull into a return row waits for the empty queue or a free row,
       no read is issued, so the beats in flight drain within one round trip;
       the pull takes a row before a read in the same cycle. The shared budget
       of the write port is stated.
     - ``+test=review`` (case r3_2)
   * - R3-3
     - A core read ends with ``FAILED`` after leaving no fill owed, but the
       per-core bit that keeps its tag from that core would be set when it
       leaves its slot, never cleared, and after 13 such failures the core is
       never granted again.
     - serious
     - The bit is set only when a fill becomes owed (at the read's AR register
       or at its done pull), never at ``DONE`` or ``FAILED``.
     - ``+test=review`` (case r3_3), ``model/iocu_pipeline.m``
   * - R3-4
     - The combiner's description registers the responses, combines them and
       registers the result, which puts the combined response at t + 6, not
       t + 7.
     - minor
     - The specification names the third stage, which claims the intervention
       slot.
     - every run (the response time is checked on every snoop)
   * - R3-5
     - Woken transactions re-enter through the same path as retried ones, so
       several of them can push a retried transaction past the promised
       min(4k, ``BACKOFF_CAP``) + 8 cycles.
     - minor
     - The interface's bound now holds while no other transaction, retried or
       woken, waits to be snooped again.
     - ``+test=review`` (case r3_5), ``+test=retry``
   * - R3-6
     - At depths 31 and 32 reads alone at the longest round trip need more
       than 32 return rows.
     - minor
     - No change. The 32 rows are the required SRAM, the requirements allow
       depths up to 32, and the specification states the bound. The chosen
       depth is far below it.
     - ``+test=limit`` at depths 24 to 32
   * - R3-7
     - A single-beat DMA write reads all four beats of its write slot, and the
       three it never wrote carry X on ``mem_wdata`` after reset.
     - minor
     - No change in the data path. Those bytes have ``mem_wstrb`` 0, and the
       interface now says that such bytes carry no defined value. The
       four-state run judges control outputs only.
     - ``+test=errors`` (single-beat writes)
   * - R3-8
     - Two IDs issued in one cycle free in one cycle a round trip later. With
       only one access waiting then, one ID loses a cycle, which at the longest
       round trip can never be made up.
     - minor
     - At most one access starts in a cycle (a read before a write), so
       accesses with one round trip free their IDs in cycles of their own. The
       choice of the freed ID is stated.
     - ``+test=limit``, ``+test=review`` (case r3_8)

Cases that held
---------------

These cases were worked through on the plan and held. The combined response
leaves three cycles after the responses, one inside the limit. The lock-up
latches close on the undelayed group root while the later groups capture a
step or more after it, so the scan pins see no hold race from the stagger. The
hold-only false paths between group clocks cover paths into the functional
inputs of another group's flops, which ``scan_en`` deselects through the whole
shift, and the lock-up latches of the later groups' chains, which open half a
period after group 0's edge.
Holding ``scan_en`` at 0 in ``func`` and 1 in ``shift`` keeps one value in each
mode, and port skew is judged per group clock. The port budgets leave at least
550 ps to the first register, and the tracker match and the SRAM read each fit
one cycle at SS. The pins fit the edges with a second layer on the north, south
and west edges. The write slots of all six ports fit the write data buffer with
two lines spare, and a memory read issued once stays valid across retries,
because no other transaction on its line can write memory in between.

In the review of the three tables these cases held: a read and a write of one
line in both orders as the transaction moves from slot to entry to row, from a
core and from a DMA port; a writeback racing a DMA write in both grant orders;
the upgrade race and the conversion to ``RDX``; reads of dirty lines by a core
and by a DMA port; an ID reused in the cycle after its last beat; a tag reused
while a fill of another core with that tag is still to come; the admission with
four slots in hand; the entry life of R + 1 = 4 x depth at R = 103; the row and
DMA line budgets; and the absence of a wait among slots, entries, rows and
intervention slots that can last for ever.

The message and pipeline models turned every fix above into a counterexample
when it was switched off (``make model``), and each counterexample has a bench
case: DR-1, DR-2 and DR-3 in ``+test=review``, and in the pipeline model the
completion forwarded into stages 3 and 4 (DR-6), the move forwarded to the new
place, the core read kept in the match by its row (R2-2), the slot kept in the
match until its entry is written, the per-core fill tag, the stage-4 bypass and
the grant check (DR-8). They are listed with their cycles beside the models.
