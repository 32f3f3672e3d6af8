Painswick-IOCU specification
============================

The IOCU connects the eight cores of the communications processor, its six
DMA engines and the memory controller. It arbitrates the coherent bus,
broadcasts every granted request to all cores as a snoop, combines their eight
responses and moves the line between memory, the cores and the DMA ports. It
caches nothing, so the coherence state lives only in the cores. What the IOCU
must do is order the transactions on each line and deliver the data that the
MESI response rules pick. These are the rules of the MMCC paper (Section 3,
Tables 2 and 3), with the one change that the paper makes to standard MESI: a
dirty line that another core reads moves to that core in M, and memory is not
written.

The block is a single flat level (top module ``iocu``) in ASAP7 at 850 MHz,
with about 75,000 cells after synthesis and eight SRAM macros. That fits one
flat run, so there is no hardened partition. The tracker has 24 entries (see
Tracker depth). Everything seen at the pins, including the
bus rules, the AXI4 behaviour, the configuration registers and the parameters
(``TRACKER_DEPTH``, ``SNOOP_SLOTS``, ``SNOOP_WINDOW``, ``READ_CAP``, ``WRITE_SLOTS`` and the rest),
is given in the interface specification and is not repeated here.

Operation
---------

A transaction passes through up to three tables on its way. A snoop slot holds
it from allocation through the snoop, any retry or wait behind another
transaction on its line, and the pull. A tracker entry holds it only while
memory works on it, from the address handshake to the last read beat or the
write response, and its number is the AXI ID. A return row holds a line that
has come into the block until it has left again. All three take part in the
address match, so a line is never lost from view while it moves between them.

Two examples show the normal flow.

Core 3 misses on line A and sends ``RD``, using one of its credits. The request
is registered, wins arbitration and is matched against the three tables. No
other transaction holds A, so it gets a free snoop slot, say 9, whose number is
its snoop tag. The snoop leaves in cycle t, all eight responses are sampled in
cycle t + 4, and the combined response leaves in cycle t + 7. If every other
core answered ``MISS``, the response is ``MEMORY``, and slot 9 joins the queue
of reads. When a tracker entry is free, say 12, and a return row, say 20, the
read of A leaves on AR with ID 12, and slot 9 is freed. The beats land in row
20. With the last beat entry 12 is free, so its ID can be on AR or AW in the
next cycle, and row 20 takes over A in the match until the fill bus has carried
the line to core 3 with tag 9. Had core 5 answered ``DIRTY``, we would pull the
line from core 5 into a return row and fill core 3 from there, and memory would
not be read at all.

DMA port 2 receives a four-beat write burst to an aligned line. The beats and
their strobes go into one of the port's write slots, and the strobes become the
line's byte mask. Only when the last beat is in does the line go to the DMA
queue and on to arbitration. It gets a snoop slot and is snooped as ``DMA_WR``.
Every core invalidates its copy, and a core that holds the line in M answers
``DIRTY`` and is pulled. The line then waits for a tracker entry. With the AW
handshake the slot is freed, and the entry holds the line until the memory
write response. The memory port writes the DMA bytes, merged over the pulled
line by the byte mask if there was one, and port 2 answers on B once every line
of the burst has been acknowledged.

Units
-----

===================== ======================== ===================================================
unit                  module                   function
===================== ======================== ===================================================
DMA port (six)        ``iocu_dma_port``        AXI4 slave. Registers every channel, splits bursts
                                               into line requests, holds the write slots and
                                               returns read data and write responses in order
DMA queue             ``iocu_dma_queue``       round-robin among the six ports' line requests,
                                               presents one to the arbiter
Configuration         ``iocu_config``          the register window on DMA port 0
Arbiter               ``iocu_arbiter``         weighted round-robin over the eight cores and the
                                               DMA queue, one grant a cycle
Snoop slots           ``iocu_snoop_slots``     ``SNOOP_SLOTS`` slots in flops, stages 3 and 4, the
                                               match of all three tables, links, pulls and the
                                               queues of reads and writes for memory
Tracker               ``iocu_tracker``         ``TRACKER_DEPTH`` entries in flops, one per memory
                                               ID, with line address, tail flag and successor
Return rows           ``iocu_return_rows``     the 32 read-return rows, their fills and the
                                               completions sent to the DMA ports
Snoop combiner        ``iocu_snoop_combiner``  samples the eight responses and forms the combined
                                               response and the shared flag
Retry scheduler       ``iocu_retry_scheduler`` re-enters retried and woken slots with bounded
                                               backoff, fails a transaction at the retry limit
Data path             ``iocu_data_path``       the SRAM buffers, pulls, the 8:1 intervention mux,
                                               the merge and the fill bus
Memory port           ``iocu_mem_port``        AXI4 master, tracker entry number as AXI ID, the
                                               pool of free IDs
Clock root            ``iocu_clock_root``      the four group clock roots and the stagger delays
Reset synchronizer    ``iocu_reset_sync``      two-flop synchronizer for ``core_rst_n``
===================== ======================== ===================================================

The SRAMs and clock gates also sit behind wrappers of their own, so that the
kit's cells appear in one place each.

Request pipeline
----------------

Every request, from a core or from the DMA queue, moves through five stages of
one cycle each.

===== ============ ==========================================================================
stage name         work
===== ============ ==========================================================================
1     request      the cores' requests and the DMA queue's head are registered
2     arbitrate    the arbiter picks one requester and registers the grant
3     match        the granted line address is compared with every snoop slot, tracker entry
                   and return row in the match, and with the request in stage 4
4     allocate     the request is written to a free snoop slot, as active or as waiting, and
                   the snoop register is loaded
5     snoop        the snoop is at the pins
===== ============ ==========================================================================

The grant path is one cycle from registered requests to the registered grant,
because the round-robin state feeds the next grant.

Stage 3 registers one hit vector for each table, and stage 4 encodes it. Each
line has at most one element with the tail flag, the youngest transaction on
it, and only tail elements take part in the match. A request that hits is
written as waiting, and the element that it hit records the new slot as its
successor and loses the tail flag. Because stage 3 reads the tables that stage 4
writes one cycle later, it also compares against the request in stage 4 (the
match bypass), and a request that hits there becomes that request's successor.

Transactions leave and move between the tables while requests are in stages 3
and 4. Every event of the cycle is forwarded into both stages:

* an element that completes in this cycle is not hit in stage 3, and a request
  in stage 4 whose predecessor completes in this cycle is snooped at once
  instead of waiting,
* an element that moves in this cycle (from a slot to an entry at a memory
  issue, from an entry to a return row at a core read's last beat, from a slot
  to a return row when a core read's pull is done) is hit at its new place in
  stage 3, and a successor that stage 4 writes in this cycle is written at the
  new place.

When a transaction completes, its successor, if it has one, is woken. A waiting
slot is only ever the successor of one element, which keeps the link until it
completes, so no wake-up can be lost and a link never names a reused slot. A
woken slot is eligible from the next cycle on, and the retry scheduler
re-enters it. The result is that each line has at most one transaction between
its snoop and its completion, and the transactions on a line are snooped in
grant order.

A transaction that re-enters (woken or retried) already holds its slot. It goes
through arbitration ahead of new requests, skips the match and is snooped again
with its own tag.

Transaction life
~~~~~~~~~~~~~~~~

Each table holds a transaction for one part of its life, and the transaction is
in the match in exactly one of them from its allocation until it completes.

=============== ============================================ ============================================
table           holds a transaction from                     until
=============== ============================================ ============================================
snoop slot      allocation in stage 4                        the cycle after its memory access is issued
                                                             (the AR or AW register is loaded), the pull
                                                             of a read is done, or the combined response
                                                             is ``DONE`` or ``FAILED``
tracker entry   the memory access is issued                  the last read beat or the write response is
                                                             at the pins
return row      a read is issued to memory, or the pull of a a core read's last fill beat has left the
                read starts                                  pins, or the DMA port has sent the line
=============== ============================================ ============================================

A return row is in the match only for a core read (``RD`` or ``RDX``), from
its last memory beat or its done pull until its last fill beat has left. A
transaction completes, and leaves the match, as the interface specification
defines for the order on one line:

=============== ==================================================================
command         completes
=============== ==================================================================
``RD``, ``RDX`` the last fill beat has left the pins (return row)
``UPG``         at ``DONE`` or ``MEMORY`` (snoop slot), or as ``RDX`` after
                conversion
``WB``          at ``DONE`` or ``MEMORY`` (snoop slot), or at the memory write
                response after ``INTERVENTION`` (tracker entry)
``DMA_RD``      the last memory beat is at the pins (tracker entry), or the pull is
                done (snoop slot)
``DMA_WR``      the memory write response (tracker entry)
any             at ``FAILED`` (snoop slot)
=============== ==================================================================

Holding a core read in the match until its fill has left means that the core
has installed the line before any later snoop of it can arrive.

The fill names the core's request by its snoop tag, but the slot is freed long
before the fill. Stage 4 therefore gives a request of core c only a slot whose
number is not the tag of a fill still to come to core c. Each slot keeps one
bit per core for this. The bit is set only when a fill becomes owed, that is
when a core read leaves the slot for memory (its AR register is loaded) or for
its row (its pull is done), and it is cleared by the last beat of that fill. A
core read that ends with ``FAILED`` leaves its slot with no fill owed and sets
no bit.

Memory reads
~~~~~~~~~~~~

A read (``RD``, ``RDX`` or ``DMA_RD``) goes to memory only after its combined
response is ``MEMORY``. A ``RETRY``, ``INTERVENTION`` or ``FAILED`` reads
nothing, so no memory data is ever dropped and every read that is issued is
needed. The cost is the seven cycles from the snoop to the combined response in
the latency of a core miss, which does not change the rate. The slots that are
ready for memory are taken round-robin, reads and writes separately.

A read is issued when a tracker entry and a return row are free. The AR
register is loaded with the entry's number as ID, the line address from the
slot, and the row is written into the entry so that the beats find it. A write
is issued when an entry is free, and takes a place in the write engine's
queue. The engine then reads the line's beats, merges them and sends them in the
order of the AW handshakes, so the address of a write never waits for the data
of the write before it.

An entry is taken by the clock edge that loads the AR or AW register, so while
the memory keeps ARREADY and AWREADY high it is held from the handshake cycle
on. While the memory holds a ready signal low, the ID waits on the port with
ARVALID or AWVALID and stays taken. An entry is free again in the cycle after
its last read beat or write response is at the pins. The memory port takes the
ID of that beat or response straight from the pins into the AR or AW register,
so the ID can be on the memory port again in the next cycle. The entry table
itself is written one cycle after the AR or AW register, from the registered ID
and the address that the register holds, and the slot stays in the match until
then. In that cycle the slot's ready bit, its row and its place in the write
engine's queue are taken too, so that only the choice of the ID depends on the
pins. Any ID that is not reused at once goes to the free pool.

The memory port loads at most one of the AR and AW registers in a cycle, a read
if one is waiting and a write otherwise. The ID comes from the last read beat
at the pins, else from the write response at the pins, else from the pool
(lowest first). Because every access is issued in a cycle of its own, accesses
with the same round trip also free their IDs in cycles of their own, so one
waiting access reuses a freed ID at once, unless it is a read and no return
row is free. A write also needs a place in the write engine's queue, which
the engine empties at one line every four cycles. A line stays there only while its ID is taken and its W
data has not started, so a queue of ``TRACKER_DEPTH`` lines always has room.

Admission and limits
~~~~~~~~~~~~~~~~~~~~

The arbiter grants a new request only while at least four slots are free that
the request could be given (for a core, slots that are not held for one of its
fills). The flags are registered one cycle before the grant that uses them, so
four covers the request itself and the three granted in the cycles before it,
which may still take slots. Every granted request therefore finds a slot. Only
the flag of the round-robin winner is read: while it is low, no new request is
granted, and the winner keeps its turn. A core that owes many fills therefore
waits for its slots in turn instead of being passed over until its fills have
left.

A DMA port may hold at most ``READ_CAP`` read lines that have been handed to the
DMA queue and whose data it has not yet sent. A master that holds RREADY low
then stops only its own reads and holds at most ``READ_CAP`` return rows. At
depth 24 the cap is three lines, so the six ports hold at most 18 rows and
leave 14 to the cores. A line whose data is in its row is announced to its port
with the row number, and the port frees the row when it has read the last beat.

Each DMA port has ``WRITE_SLOTS`` write slots. A write line is offered to the
DMA queue only when all of its beats are in its slot, so a master that holds
back W data holds only its own slots and never a snoop slot or a tracker entry.
Write data and byte masks are indexed by write slot. The slot count comes from
the write data buffer: 128 rows hold 32 lines of four beats, which gives five
lines to each of six ports with two lines spare. The W beats of all ports share
the buffer's one write port at one beat a cycle, round-robin among the ports,
which matches the memory port's rate of one line every four cycles.

Cores send requests against ``CORE_CREDITS`` credits, returned at the grant.

Snoop and combined response
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner works in three registered stages. It registers all eight
responses at the end of the cycle they are due (t + ``SNOOP_WINDOW``), combines
them in cycle t + 5 and registers the result, and in cycle t + 6 claims an
intervention slot when the result needs one and registers the response in the
output register. The combined response is therefore at the pins in cycle t + 7,
``RESPONSE_DELAY`` (3) cycles after the responses. The requirement allows four
cycles, registered ports included, so one cycle is spare. The combining order,
the shared flag and the state changes of every command are given in the
interface specification. The shared flag comes from ``CLEAN`` answers only,
because a core that supplies a dirty line to a core read gives up its copy and
the reader installs M (the MMCC paper, Section 3, Table 3).

A core changes the state of a line only when a combined response arrives that is
neither ``RETRY`` nor ``FAILED``, and it holds stores to the line between its
answer and that response. A ``DIRTY`` answer followed by ``RETRY`` therefore
leaves the only copy where it was.

Retry
~~~~~

After the k-th ``RETRY`` the scheduler holds the slot for min(4k,
``BACKOFF_CAP``) cycles and then re-enters it. Once at least ``RETRY_LIMIT``
retries have been counted, the next ``RETRY`` becomes ``FAILED``. The
conversion of a ``UPG`` to ``RDX`` also uses a ``RETRY`` response, which does
not count against the limit. A retried transaction has read nothing, so it
holds only its slot.

Data path
~~~~~~~~~

Intervention and writeback data move only when the IOCU pulls them. A pull names
one core and a tag, and that core drives four beats ``PULL_LATENCY`` cycles
later. Pulls are at least four cycles apart, so at most one core drives data at
a time, and the eight 128-bit buses meet in one registered 8:1 mux. The slot
holds the transaction until its pull is done.

The intervention buffer holds only lines that are merged or written to memory:
the dirty line of a ``DMA_WR``, which is merged before the memory write, and the
line of a ``WB``. A slot is taken by the ``INTERVENTION`` response and freed
when the write engine has read its last beat, which is before the last W beat
of that line is at the pins. Its life includes the wait for a tracker entry and
any W backpressure of the memory, so the 16 slots can all be taken. A combined
response that would need a slot when none is free is then turned into a
``RETRY`` that counts in k for the backoff but not toward ``RETRY_LIMIT``, as the
interface specification states. Every other pulled line
(``RD``, ``RDX`` and ``DMA_RD``) goes into a return row, taken when the pull
starts, so a port that is waiting for an earlier line of the same burst can
never hold intervention slots that the earlier line needs.

The read-return buffer has one write port, which memory beats and pulled read
beats share, so together they can fill at most one line every four cycles.
Pulled beats take the port when they arrive, and memory beats, which
``mem_rready`` accepts in every cycle, wait in a queue of four meanwhile. A pull
into a return row therefore starts only when that queue is empty and a row is
free. While such a pull waits, the memory port issues no read, so the beats of
the reads in flight drain within one round trip and the rows that they free
are not taken again. The pull then takes a row before any read in the same
cycle. This bounds the wait of a pulled read by R + 5 cycles, and it costs read
issue only while the read beats keep the queue from emptying. A memory beat
finds its row through the entry of its ID, and the queue keeps the row number,
because the ID may already belong to the next access when the beat is written.

A ``DMA_WR`` to memory reads its slot's four beats and byte mask and, if a line
was pulled, the intervention slot, and selects each byte by the mask. The write
strobes are all ones when a line was pulled and the byte mask otherwise. A fill
reads four beats from the return row and sends them in consecutive cycles, with
the tag that the row keeps.

Clocks, resets and modes
------------------------

================================== ============================ ======== =========
clock                              source                       period   mode
================================== ============================ ======== =========
``core_clk``                       port ``core_clk``            1,176 ps ``func``
``scan_clk``                       port ``scan_clk``            10 ns    ``shift``
``scan_group0`` to ``scan_group3`` generated at each group root 10 ns    ``shift``
                                   from ``scan_clk``
================================== ============================ ======== =========

There are two timing modes. ``func`` is normal operation and also scan capture,
which runs on ``core_clk``. ``shift`` is scan shift on ``scan_clk``. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, in both modes, with
35 ps setup and 8 ps hold uncertainty and 5% OCV. ``scan_en`` is held at 0 in
``func`` and at 1 in ``shift`` by case analysis. The tester changes it only with
both clocks stopped, so the clock muxes never switch on a running clock.

Clock root and stagger
~~~~~~~~~~~~~~~~~~~~~~

The clock root is a wrapper of hand-instantiated cells, kept whole through
synthesis and layout. It has four group roots. The library has no mux cell, so
each root is an AO22 that selects ``core_clk`` when ``scan_en`` is low and a
delayed copy of ``scan_clk`` when it is high. The delays are one chain of 54
hold buffers (``HB4xp67``) on ``scan_clk`` with a tap after every 18, and group
g takes the tap after g steps. In ``func`` all four roots carry ``core_clk``
from one point, and their trees are balanced to each other like a single tree.

The floorplan places the root's cells at the middle of the die and fixes them
there, as it fixes the macros, before global placement. The middle falls on
the byte-mask pair, so the root sits just above that pair's halo. The scan
groups are cut around it after the first global placement, and the four group
trees start from that one point.

The shift edges of adjacent groups must be at least 300 ps apart at the flops,
at SS and at FF. The stagger script measures the gap on the extracted
parasitics of the final layout with the 5% early and late derates, as the
earliest clock edge of group g + 1 less the latest edge of group g. The
derates therefore act on the whole delay line, also on the part that the two
groups share.

Let E(g) and L(g) be the early and late arrival at tap g, S_e the early delay
of one step, and t_e(g) and t_l(g) the early delay to the first flop and the
late delay to the last flop of group g, counted from its tap. Then

* the latest edge of group g is L(g) + t_l(g),
* the earliest edge of group g + 1 is E(g) + S_e + t_e(g + 1),
* the gap is S_e - (L(g) - E(g)) + t_e(g + 1) - t_l(g).

The spread L(g) - E(g) grows by the difference between the late and the early
delay of a step with every step, so the gap shrinks from one pair of groups to
the next and groups 2 and 3 bind. FF binds too, because the step is shortest
there. On the extracted layout of run r10 at FF a step of 18 cells is 664 ps
early from tap 2 to tap 3, the spread at tap 2 is 245 ps, t_e(3) is 119 ps and
t_l(2) is 170 ps, so the gap is 664 - 245 + 119 - 170 = 368 ps. Each cell adds about
37 ps to the early step and 13 ps to the spread at tap 2, so about 24 ps to
the gap. A step of 16 cells gave 317 ps, too close to the requirement for the
trees of a later netlist, so we keep a margin of at least 60 ps at FF, which
18 cells give.

============================================= ========== ==========
gap between adjacent groups (ps), run r10     SS         FF
============================================= ========== ==========
groups 0 and 1                                1,322      647
groups 1 and 2                                1,029      512
groups 2 and 3 (smallest)                     714        368
smallest, with the shared line derated once   1,260      613
============================================= ========== ==========

The smallest gap at FF is 68 ps above the requirement. Group 3's latest edge
comes 5.2 ns after the ``scan_clk`` edge at SS, well inside the 10 ns period.

Each chain starts with a lock-up latch (``DLLx1``, transparent while its clock
is low), placed at the chain's first flop and clocked from group root 0. In
``shift`` that root passes ``scan_clk`` with no delay step, and in ``func`` it
passes ``core_clk``, so no latch is left unclocked in either mode. The tester
launches ``scan_in`` at the rising edge. The latches close at group 0's edge and
pass the new bit only at the falling edge. The first flop of every group clocks
with group 0 or a step or more after it, so it still captures the previous bit,
and there is no hold race at the scan pins.

In ``shift`` every flop captures SI, and no chain crosses a group, so no data is
captured from one group into another. The timing graph still holds the
functional D paths between groups, and a later group's edge makes them look
like hold violations of up to three steps. The ``shift`` constraints therefore
declare the paths between different group clocks false for hold only. Setup on
them stays timed, meets easily at 10 ns and keeps every path under a check. The
exception rests on ``scan_en`` being 1 throughout a shift, which the testbench
asserts.

In ``func`` the scan pins carry no budget. ``scan_in`` reaches only the lock-up
latches and the SI pins, which ``scan_en`` = 0 deselects, and ``scan_out`` is
read only in ``shift``, so the ``func`` constraints exclude both, with that
reason written beside them.

Reset
~~~~~

``core_rst_n`` is active low, asserted asynchronously at the pin and released
through a two-flop synchronizer. Every flop behind it resets synchronously,
because ASAP7 has no scan flop with an asynchronous reset, so ``core_clk`` must
run during reset. The synchronized reset is spread through registered stages,
and every port keeps its ready and valid outputs and ``req_credit`` low until the
last stage has released. The cycle-level behaviour is in the interface
specification.

There is one functional clock domain and so one reset. ``core_rst_n`` is also the
reset of the attached DMA engines, the memory controller's port and the cores'
bus interfaces, as AXI's ARESETn is for both ends of a link. Nothing is left
outstanding on any side, and the cores leave reset with no credits until the
IOCU sends them. ``scan_clk`` has no reset. After shift the flops hold what was
shifted in, and functional use after test starts with a reset. The SRAMs are not
cleared, and no row is read before it is written.

Memories
--------

All eight macros are ASAP7 register files with one read port and one write
port, named words x bits. A 128-bit row uses two macros side by side at one
address, bits 63:0 in one and 127:64 in the other. The wrappers hold the read
and write enables low while ``scan_en`` is high.

=================== ============================ ===================== ============================ ===============
buffer              macros                       organisation          indexed by                   rows used
=================== ============================ ===================== ============================ ===============
write data          2 x ``fakeregfile_128x64``   32 lines of 4 beats   (port x 5 + slot) x 4 + beat 120 of 128
read return         2 x ``fakeregfile_128x64``   32 lines of 4 beats   return row x 4 + beat        128 of 128
intervention lines  2 x ``fakeregfile_64x64``    16 lines of 4 beats   pulled-line slot x 4 + beat  64 of 64
byte masks          2 x ``fakeregfile_32x46``    92 bits a row: 64-bit write slot (port x 5 + slot) 30 of 32
                                                 mask, 28 attribute
                                                 bits
=================== ============================ ===================== ============================ ===============

The 28 attribute bits of a mask row carry what the write path needs at the
memory write and the B response (the burst's AXI ID, the line's index in its
burst and a last-line flag), and the remaining bits are spare.

The kit gives these macros a typical-only Liberty (0.7 V, 25 C), which sign-off
uses at both corners with a 10% derate on the macro arcs, late for setup and
early for hold. With the derate the read data is valid about 240 ps after the
clock and the input setup is about 55 ps. Every figure that rests on these
models, timing and power alike, is an estimate.

The same Liberty gives each of the two clock pins 1.345 pJ an edge, about
4.6 mW per macro at 850 MHz, and sign-off adds the required SRAM figures on top.
The flow and sign-off therefore read run-time views of the three macro types
with internal and leakage power removed, and the sign-off configuration names
them. A script makes the views from the kit's files at build time, and they are
never committed. The required figures (3 mW per 128x64, 2 mW per 64x64 and
per 32x46) then stand alone in the IR analysis, 20 mW in all.

Sizes and margins
-----------------

The plan estimated 13,000 flops and 48,000 cells at depth 32, on a
157 x 104 um die. The design as built is far larger, mostly because of the DMA
ports. The figures here are measured at depth 26 (run r02) unless they are
marked as the plan's. The outline below was derived from the measured area
and fixed at RTL freeze (commit "RTL freeze"), and derived again when the
freeze was declared again for the three-table architecture (commit 5867e6b).
One declaration changed after that freeze, with no change of function: the
line addresses of a DMA port's write slots are numbered from 0 (address bits
39 to 6), because the sign-off's register pairing numbers the bits of an
unpacked array from 0 and met 1,008 registers with the wrong partners. The
synthesized netlist is the same but for those registers' names. The floorplan
script still
derives the outline that each new netlist would need and reports it, but the
die stays at the frozen size.

Tracker depth
~~~~~~~~~~~~~

The first synthesis (run r01) already had far more cells than the plan expected
after placement, and the depth was then worth about 600 cells an entry. Since an
entry now holds a transaction only for its memory round trip, it carries little
more than a line address, a row and a link, and costs about 225 cells (the
tracker alone synthesizes to 5,400 cells at depth 24). The depth is set to the
smallest at which both throughput runs move one line every four cycles.
The testbench's two runs with the RTL at each depth give:

======= ======================== ================================= =========================
depth   ``mem_cycles_per_line``  ``mem_cycles_per_line_at_limit``  IDs not reused in the
        (R = 3 x depth)          (R = 4 x depth - 1)               next cycle, at the limit
======= ======================== ================================= =========================
24      3.064                    4.000                             12 of 768
25      3.067                    4.000                             8 of 750
26      3.080                    4.000                             1 of 754
27      3.037                    4.000                             1 of 756
28      3.060                    4.000                             10 of 756
29      3.130                    4.000                             7 of 753
30      3.062                    4.000                             9 of 750
31      3.120                    4.000                             4 of 775
32      3.085                    4.000                             5 of 768
======= ======================== ================================= =========================

Both runs count lines over a whole number of round-trip periods, so every ID
counts the same number of times whatever its phase (run r14, RTL of 4796fff).
The few IDs that are not reused at once find no access waiting. So the tracker
has 24 entries (memory IDs 0 to 23), the
depth nearest to the planned cell count, and ``READ_CAP`` is 3.

Flops and cells
~~~~~~~~~~~~~~~

The plan counted flops by unit:

=============================================== ==============
unit                                            planned flops
=============================================== ==============
DMA ports (six, about 850 each)                 5,100
tracker (32 entries, stages 3 and 4)            2,900
coherent bus registers (eight cores, shared)    2,200
data path (SRAM ports, mux, merge, staging)     1,500
memory port                                     500
arbiter, DMA queue, retry, configuration, reset 800
total                                           13,000
=============================================== ==============

The DMA ports alone hold about 10,600 flops, twice the plan's figure, because
every AXI channel of every port is registered with a two-entry buffer. That
difference of about 5,500 flops is more than the whole difference between the
plan and the design.

================================================= =============================================
figure                                            run r02, depth 26
================================================= =============================================
flops                                             17,592, of which 2 in the reset synchronizer
clock gates                                       44
cells after synthesis                             69,018
area after synthesis, macros included             11,790 um2, of which 1,724 um2 macros
cells after placement (taps, buffers and the 24   77,271
lock-up latches included)
setup slack after placement (SS, ``func``, ideal  +129 ps
clocks)
SLVT cells                                        1.3% of cells
================================================= =============================================

With the three tables, synthesis at depth 24 gives the figures below. The flops by unit
come from the register record of the whole block. The cells by unit come from
synthesizing each unit on its own with the same libraries and settings, so they
are a little larger than the unit's share of the flat netlist.

====================== ======== ========= ==============================================
unit                   flops    cells     notes
====================== ======== ========= ==============================================
snoop slots            1,487    10,959    16 slots, stages 3 and 4, the match
tracker                1,305    5,400     24 entries
return rows            1,951    9,257     32 rows, 34-bit line address each
retry scheduler        329      1,650     one backoff counter a slot
memory port            535      2,079     ID pool, AR and AW registers, read beats
data path              2,708    6,344     SRAM ports, mux, merge, write engine
DMA ports (six)        9,898    38,040    6,340 cells each
arbiter                638      2,464
DMA queue              90       476
snoop combiner         119      357
configuration          152      655
clock root, reset      19
whole block            19,231   74,630    flat synthesis, so the units do not add up
====================== ======== ========= ==============================================

=============================================== =============================================
figure                                          synthesis, depth 24
=============================================== =============================================
flops                                           19,231 (run r02: 17,592)
clock gates                                     90 (run r02: 44)
cells after synthesis                           74,630 (run r02: 69,018)
area after synthesis, macros included           12,719 um2, of which 1,724 um2 macros
standard-cell area after synthesis              10,995 um2 (frozen: 10,054 um2)
worst slack by the layout estimate of synthesis +5 ps, from the pull queue to a return row
stage-3 match, STA with ideal wires             +265 ps, grant register to a return-row hit
memory pins to the AR and AW registers, STA     +187 ps
with ideal wires
=============================================== =============================================

The block has about 5,600 cells more than at run r02. The three tables cost
more than the tracker that they replace, and the DMA ports hold about 600 flops
less, because a port no longer tracks tags. The standard-cell area is 941 um2 (9%) above the figure that the outline was
first frozen with, which gave 58.4% utilization at placement in that outline
(run r10). The outline was therefore derived again from this netlist when the
RTL freeze was declared again (next section). The slacks above are estimates before placement, and the paths from
the memory port's pins depend on the memory port's registers staying near the
east edge.

Cells by unit
~~~~~~~~~~~~~

The plan's 48,000 placed cells came from its 13,000 flops at about 3.7 cells a
flop. The layout has 93,539 placed cells (taps and fill aside), 4,461 under the
limit of 96,000, at depth 24. The figures in this section come from the
synthesized netlist and the routed layout of a trial layout of commit e0afae8
(run record r14), before the write command queue took a place for every tracker
entry; the release layout of r14 (commit 866901b) has 75,593 synthesized and
93,248 placed cells and was not counted by unit.

Synthesis flattens the block, so only flops, clock gates, macros and the clock
root keep their unit's instance name. We count every other cell with the unit
of the nearest named cell that it drives, or, for the logic in front of an
output pin, of the nearest named cell that drives it. A cell that drives
several units at the same depth goes to the unit that it drives most. The
buffers and tie cells that the layout adds are counted with units in the same
way, while the clock tree and the cells at the chain heads are counted by
kind. The tables come from::

    python3 scripts/cells_by_unit.py --detail build/synth/iocu.v \
        build/flow/results/asap7/iocu/base/6_final.def LEF...

where LEF stands for the platform's RVT, LVT and SLVT cell LEF files and the
three ``fakeregfile`` LEF files.

The plan counted flops on rows of its own, so its cells are given here on those
rows, at 48,000 / 13,000 cells a flop. The tracker row now stands for the three
tables (snoop slots, tracker entries, return rows). The plan's coherent bus
registers, data path and control rows are taken together, because the coherent
bus registers now lie in the arbiter (request buffers), the snoop combiner
(response samples) and the data path (core data). That group holds the data
path, arbiter, snoop combiner, retry scheduler, DMA queue, configuration, clock
root and reset.

=========================== ======= ======= ======= ========= ======= ========
plan's row                  planned planned flops   after     placed  over the
                            flops   cells           synthesis         plan
=========================== ======= ======= ======= ========= ======= ========
DMA ports (six)             5,100   18,831  9,898   36,840    43,837  25,006
tracker, now three tables   2,900   10,708  4,743   23,166    25,531  14,823
data path and control       4,500   16,615  4,102   12,090    18,868  2,253
memory port                 500     1,846   535     3,206     4,071   2,225
clock tree                                                    1,170   1,170
chain heads                                                   62      62
total                       13,000  48,000  19,278  75,302    93,539  45,539
=========================== ======= ======= ======= ========= ======= ========

By unit, with the cells that the layout adds by kind ("kept" counts the
synthesized cells that are still in the layout):

==================== ====== ========= ====== ======= ======= ======= ===== ======
unit                 flops  after     kept   hold    repair  port    tie   placed
                            synthesis        buffers buffers buffers cells
==================== ====== ========= ====== ======= ======= ======= ===== ======
DMA port 0           1,728  6,369     6,363  363     379     409     0     7,514
DMA port 1           1,634  6,056     6,048  441     336     410     0     7,235
DMA port 2           1,634  6,076     6,060  416     317     411     0     7,204
DMA port 3           1,634  6,068     6,049  195     444     393     0     7,081
DMA port 4           1,634  6,077     6,065  468     326     412     0     7,271
DMA port 5           1,634  6,194     6,191  580     348     413     0     7,532
snoop slots          1,487  11,133    11,084 85      769     49      0     11,987
tracker              1,305  3,992     3,984  199     283     60      0     4,526
return rows          1,951  8,041     7,997  240     772     9       0     9,018
data path            2,755  6,503     6,438  3,065   992     1,175   440   12,110
arbiter              638    2,117     2,114  379     174     286     0     2,953
snoop combiner       119    437       437    42      14      31      0     524
retry scheduler      329    1,857     1,849  13      90      2       0     1,954
DMA queue            90     357       357    0       77      0       0     434
configuration        152    738       716    1       81      2       0     800
clock root and reset 19     81        81     5       5       0       2     93
memory port          535    3,206     3,196  289     315     270     1     4,071
clock tree                                                                 1,170
chain heads                                  11      3                     62
total                19,278 75,302    75,029 6,792   5,725   4,332   443   93,539
==================== ====== ========= ====== ======= ======= ======= ===== ======

The chain heads are the 24 lock-up latches and 24 scan-in buffers, with the
hold and repair buffers between them.

The plan gave each DMA port 850 flops, about one register on each channel. A
port holds 1,634 (port 0 with the configuration window 1,728), because every
AXI channel enters through a two-entry buffer of a main and a spare register
(516 flops on AW, AR and W alone), read data leaves through a three-beat buffer
(384 data flops), and the five write slots keep their line addresses. The
ports synthesize at 3.7 cells a flop, as the plan assumed, so their whole
excess after synthesis is flops. The layout adds 1,010 to 1,340 cells to each
port: about 410 port buffers, 200 to 580 hold buffers and 320 to 440 repair
buffers.

The plan had one tracker of 32 entries and 2,900 flops. The three tables that
replaced it hold 16 snoop slots, 24 tracker entries and 32 return rows in 4,743
flops, and the stage-3 match compares the granted line address with every
slot, entry and row. They synthesize at 4.9 cells a flop, so they have more
than twice the plan's cells before the layout adds anything. The layout adds
2,365 cells here, most of them repair buffers (1,824).

The data path and control hold 4,102 flops against the plan's 4,500 and
synthesize at 2.9 cells a flop, because most of their flops are wide data
registers (the eight 128-bit core data registers and the write and beat
queues) whose logic is mostly a load multiplexer. They are the only group under
the plan after synthesis. The layout adds 6,778 cells to them, the largest
share at the core data inputs, which carry 2,165 hold buffers. The data path
also gets 1,175 port buffers, nearly all on the 1,024 core data inputs and the
128-bit fill bus, and one tie cell for each of the 440 SRAM inputs that are
held constant (mostly write masks).

The memory port holds 535 flops, close to the plan's 500, but synthesizes at
6.0 cells a flop. It keeps a beat count and a worst response for each of the
24 IDs and reads them through 24-way multiplexers.

Across the block the layout adds 18,510 cells and removes 273. The plan's
3.7 cells a flop had no separate share for them, and they add 24% to the
synthesized count:

================================ ====== ==========================================
cells added by the layout        count  notes
================================ ====== ==========================================
hold buffers after input pins    3,114  core data 2,165, DMA ports 637, other
                                        coherent bus inputs 293, memory port 19
hold buffers on scan paths       1,803  from a flop to the next flop's scan input
other hold buffers               1,875
repair buffers and inverters     5,725
port buffers                     4,332  2,981 on inputs, 1,351 on outputs
clock tree buffers               1,170
tie cells                        443    440 of them at SRAM inputs
lock-up latches, scan-in buffers 48
synthesized cells removed        -273   by repair
total                            18,237
================================ ====== ==========================================

An input may change at the mean clock arrival at the registers (its minimum
input delay is 0), so an input register needs its hold time, the hold
uncertainty and any lateness of its own clock as delay in front of it. That is
where nearly half of the hold buffers go. The swap to scan flops adds no cells,
because ``SDFH`` contains its own scan multiplexer.

Hold repair may use the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which
the platform bars by default. They carry more delay per cell than a plain
buffer, so fewer cells pad the same hold. Of the 6,792 hold buffers, 5,286 are
of this kind (2,607 ``HB1xp67``, 1,284 ``HB2xp67``, 997 ``HB3xp67`` and 398
``HB4xp67``), and 1,506 are ``BUFx2`` or ``BUFx4``. Repair also sized 1,463
input port buffers and 4 scan-in buffers to hold buffers, and the tables count
those as port and scan-in buffers.

The corrected plan is therefore 75,302 cells after synthesis and 93,539 placed
cells at depth 24, against the requirement's estimate of about 48,000. Depth 24
is the smallest at which both throughput runs hold the rate (see Tracker
depth), and each further entry costs about 225 cells after synthesis.

Area and outline
~~~~~~~~~~~~~~~~

The floorplan script sizes the core from the synthesized area. Every plain
flop is later swapped for an ``SDFHx1`` (1.35 x 0.27 um), 0.0729 um2 larger
than the ``DFFHQNx1`` it replaces, and repair (port buffers, sizing, the clock
tree and hold buffers) gets 10% of the cell area after the swap. Synthesis
counts the macros at their Liberty area, and the floorplan at their outlines.
The figures below are those of the netlist of the three-table architecture,
whose RTL freeze was declared again at commit 5867e6b, as the floorplan script
prints them.

========================================== ===============================================
item                                       area
========================================== ===============================================
standard cells after synthesis             10,995 um2 (74,630 cells, 19,231 flops)
scan swap                                  19,229 x 0.0729 = 1,402 um2
repair                                     0.10 x (10,995 + 1,402) = 1,240 um2
taps                                       103 um2
4 x ``fakeregfile_128x64``                 4 x 8.36 x 33.6 = 1,123.6 um2
2 x ``fakeregfile_64x64``                  2 x 8.36 x 28.0 = 468.2 um2
2 x ``fakeregfile_32x46``                  2 x 6.08 x 16.8 = 204.3 um2
macros                                     1,796 um2
total                                      15,535 um2
core at 56% utilization                    15,535 / 0.56 = 27,741 um2
========================================== ===============================================

Two of the flops are the reset synchronizer's, which have no scan twin, so
the swap counts 19,229. Utilization counts the macros. The die has width 1.5
times height and a core margin of 2.16 um on every side, and its height is
rounded up to two rows (0.54 um). That gives a die of 209.79 x 139.86 um
(29,341 um2), with a core of 205.47 x 135.54 = 27,849 um2 at 55.8%. The macros
take 6.4% of the core.

The first RTL freeze fixed a die of 201.69 x 134.46 um from 10,054 um2 of
cells (68,856 cells, 17,592 flops). The three-table architecture added 941 um2
of cells after it, and in that outline placement reached 58.4% (run r10).
With the freeze declared again, the outline follows the netlist of that
freeze:

============================================ ========================================
item                                         frozen value
============================================ ========================================
standard-cell area after synthesis           10,995 um2 (74,630 cells, 19,231 flops)
macro area                                   1,796 um2 at the LEF outlines
                                             (1,724 um2 in Liberty)
die                                          209.79 x 139.86 um
core                                         205.47 x 135.54 um, 27,849 um2
============================================ ========================================

The sign-off configuration holds the core to 27,850 um2 as a goal.

Pins per edge
~~~~~~~~~~~~~

The counts follow from the interface specification. A DMA port has 264 inputs
and 146 outputs (410), the memory port 414 because of its 5-bit IDs, each core
169 and the shared coherent outputs 204. We plan one pin on every second track,
so that each pin has a free neighbour for spacing and escape. Pins on the north
and south edges use the vertical layers M5 (48 nm) and M7 (64 nm), and pins on
the east and west edges use the horizontal layers M4 (48 nm) and M6 (64 nm).

====== ============================= ======= ======================== ========================= =========
edge   contents                      pins    length                   sites at two tracks       use
====== ============================= ======= ======================== ========================= =========
north  cores 0 to 7, shared outputs  1,556   209.8 um                 M5 2,185, M7 1,639         41%
south  DMA ports 0 to 3              1,640   173.3 um, 36.5 um kept   M5 1,805, M7 1,354         52%
                                             free under the
                                             write-data SRAMs
west   DMA ports 4 and 5, scan,      872     139.9 um                 M4 1,457, M6 1,093         34%
       clock and reset
east   memory port                   414     139.9 um                 M4 1,457, M6 1,093         16%
====== ============================= ======= ======================== ========================= =========

The block has 4,482 signal pins. On the die of run r02 each edge would fit on
one layer (the south edge fills 78% of M5), but the pin placer is given both
layers of each direction on every edge, which keeps each edge at most half full.

Port budgets
~~~~~~~~~~~~

Every port is registered inside the block, and nothing passes combinationally
from an input to an output. Two DMA budgets and the setup uncertainty
(530 + 530 + 35 ps) would leave only 81 ps of the cycle for such a path.

=============== ========= =========================================
interface       budget    left in the cycle after the budget and
                          the setup uncertainty
=============== ========= =========================================
DMA ports       530 ps    611 ps
coherent bus    590 ps    551 ps
memory port     470 ps    671 ps
=============== ========= =========================================

The time left covers, at an input, the wire from the pin and the first
register's setup and clock arrival, and at an output, the clock arrival, the
register's clock-to-output and the wire to the pin. The port registers sit next
to their pins, so even the coherent bus leaves about 550 ps, far more than a
pin wire of a few micrometres needs. Skew at the port registers is judged per
clock, and per group clock in ``shift``.

IR budget
~~~~~~~~~

The limit is 3% of each rail at 1.25 times each mode's peak. Static drop scales
with current, so this is 3% / 1.25 = 2.4% at the peak itself, which is what
sign-off computes. We estimate about 45 mW at the functional peak, of which the
SRAMs are 20 mW. At 0.63 V that is 71 mA per rail, and 2.4% is 15 mV, so the
grid from the bumps to the farthest cell may show about 0.21 ohm on each rail.

The bumps sit on a 50 um pitch and alternate VDD and VSS. The die of run r02
holds four columns and three rows of them with their 20 um landings inside it,
so six VDD and six VSS bumps land on the block. Each VDD bump then carries
about 12 mA, and the grid behind each may show about 1.3 ohm. The shift peak
should be lower, because the SRAMs count the same in both modes and the
logic, though it toggles perhaps three times as often, runs on a clock 8.5
times slower. Its own power run checks it.

Throughput and entry life
~~~~~~~~~~~~~~~~~~~~~~~~~

The memory port must move one line every four cycles, reads and writes
together, while the memory round trip R stays under four cycles per tracker
entry. The round trip runs from the address handshake at the memory port to the
last read beat or the write response, which is how the testbench's memory
model counts it. By Little's law the entries in use equal the rate times the
life of an entry. An entry is taken in the cycle of the handshake and is on the
memory port again in the cycle after its last beat or response, so it lives
exactly R + 1 cycles, and ``TRACKER_DEPTH`` entries carry one line every
(R + 1) / ``TRACKER_DEPTH`` cycles. That is at most four cycles while
R + 1 <= 4 x ``TRACKER_DEPTH``, which is the requirement itself, at every depth.
At depth 24 the at-limit run (R = 95) needs every entry to be reissued in the
cycle after it is freed.

This holds only if a transaction is waiting for memory whenever an entry is
freed, so none of the other tables may run out first. Each is sized by Little's
law on its own life at one line every four cycles.

================== ======= ============================================= =============== ==========
table              size    life                                          in use at the   limit
                                                                         full rate
================== ======= ============================================= =============== ==========
snoop slots        16      about 10 cycles from allocation to the issue  3, or 5 if      see below
                           of a memory access, about 20 with a pull      every line is
                                                                         pulled
tracker entries    depth   R + 1                                         depth           the
                                                                                         requirement
return rows        32      R + 1 + d for a read from memory, where d is  31 at depth 24  R + d <=
                           about 11 cycles from the last beat to the     (R = 95),       116
                           last fill beat or port beat                   reads alone
intervention slots 16      about 20 cycles from the combined response to 5, and more     RETRY when
                           the last beat read, plus the wait for a       while writes    full
                           tracker entry and any W backpressure          wait
================== ======= ============================================= =============== ==========

The snoop slots also hold transactions that wait behind another on their line,
that back off after a retry or that wait for an entry, and admission keeps four
in hand. At one line every four cycles with every line pulled, 16 slots still
leave seven for these. A core can have at most 15 reads that have left their
slots and wait for their fills: stage 4 gives it no slot whose tag one of
them holds while fewer than four would stay free, and its flags are
registered a cycle ahead, so its own grants in flight are not yet counted.
One core alone therefore reads about a line every (R + 32) / 15 cycles,
about 8.5 at R = 95 (the bench's ``core_alone`` run gave 8.180, 9.390 and
10.929 cycles a line at R = 90, 110 and 130), and the full rate needs the
requests of several cores or of the DMA ports.

Return rows hold only reads. With reads alone at the longest round trip
(R = 4 x depth - 1) they bind from depth 30 on, because a row lives about
R + 1 + 11 = 4 x depth + 11 cycles, which must not exceed 4 x 32 = 128 at
one line every four cycles. The bench's ``read_rate`` run (every core reading
new lines, no writes) gave 4.000 cycles a line at depths 24 and 29, 4.094 at
30, 4.223 at 31 and 4.339 at 32. Writes take no row, so a mix of reads and
writes moves that bound further out: both throughput runs of the table in
Tracker depth hold one line every four cycles at every depth. At depth 32 the
rows also bind in mixes where reads are most of the lines: about 84% reads at
the reset weights (cores 0 and 2 to 7 reading, each DMA port with five read
and five write bursts of four lines outstanding) gives 4.026. The RTL still
takes depths 30 to 32, as the requirements allow, and the depth chosen below
is far from the bound.

Memory reads and pulled reads also share the write port of the read-return
buffer, one beat a cycle. Reads alone at one line every four cycles fill it, so
a read that a core supplies then holds back memory reads until the beat queue
is empty (Data path). Pulled reads and memory reads together move at most one
line every four cycles into the block.

The DMA ports alone cannot keep the memory port busy at long round trips. Their
read lines are capped at 6 x ``READ_CAP`` = 18, each living about R + 30
cycles from the DMA queue to its last beat at the port, and their write lines at
30 write slots, each living about R + 30 cycles from its last W beat to the
memory write response. At R = 95 the DMA reads alone give a line every
6.9 cycles and the DMA writes alone a line every 4.2 cycles. The workload
keeps the rest of the memory port busy with core requests.

Floorplan
---------

The die is the rectangle sized above. Signals route on M1 to M7, and M8 and M9
carry power only.

======= ================================================================
edge    pins
======= ================================================================
north   coherent bus, core 0 at the west end to core 7 at the east end,
        the shared ``cbus_`` outputs in the middle
south   DMA ports 0 to 3, west to east
west    DMA ports 4 and 5, the scan pins, and the clock and reset in
        the middle
east    memory port
======= ================================================================

The data flow sets the macro places. Each pair splits a 128-bit row (or the
92-bit mask row) in two halves. The macro pins are on one long edge in M4.
Three pairs stand back to back, and the orientations (R0 for the western
half, MY for the eastern one) turn both pin edges outward to the logic on
either side. Both halves of the write-data pair face west, 14.5 um apart.

=================== ========================== ===============================================
pair                place                      reason
=================== ========================== ===============================================
intervention lines  90 rows below the north    all eight data buses arrive along the north
                    edge, in its middle        edge, and the combiner and the 8:1 mux sit
                                               around the pair
write data          40 rows above the south    between DMA ports 0 to 3, which fill it, and
                    edge, between the pins of  the memory port, which drains it, without
                    DMA ports 2 and 3          splitting one port's logic
byte masks          middle of the die, with    the tracker and the slots read the attributes,
                    the tracker                and the mask feeds the merge and the strobes
read return         east, middle               between the memory port that fills it and the
                                               DMA read return and the fill bus that drain it
=================== ========================== ===============================================

The intervention pair stands 90 rows (24.3 um) below the core's north edge,
and the placer keeps its cells out of those rows above the pair and out of
the 10 rows along the north edge. Half of each core's data goes to the far
macro, about 512 wires in all, and they cross the pair on M6 or in that
channel, together with the pins of the shared ``cbus_`` outputs above it and
the turns of the 1,556 north pins. At 40 rows the channel and the bands on
either side of it overflowed in global routing (runs r10 and r11).

The write-data pair stands 40 rows above the core's south edge, over a
stretch of the edge without pins, as wide as the pair with its gap and halos.
The pins of DMA ports 2 and 3 lie on either side, so each port's logic stays
on its own side. The rows under the pair are left to the router. The pair is
filled from the write mux to its west and drained by the write queue to its
east. Back to back, the eastern half's write data reached its east pin column
over both macros on M6 and met there the western half's read data on its way
to the write queue, one track more than the column holds (runs r10 and r11).
Facing west, each half takes its inputs at its own pin edge on M4, the
eastern half in the 14.5 um gap, where the placer also puts the tie cells of
its write masks. The western macro is still crossed by its own read data and
by the eastern half's write data, but not at a pin column.

The pins are 24 nm squares in line with the macro's M4 supply bars, so where
an M5 track passes just inside a pin column the router lands its via on the
pin and reaches into the bars. Each pair therefore takes the site near its
place, and the eastern half a gap of a few sites, at which the nearest M5
track lies 24 to 36 nm inside the west-facing pins and 30 to 36 nm inside the
east-facing ones. Those are the distances at which the routed layouts were
clean (run r09). Each half of the write-data pair takes its own nearest site
with the west-facing distance.

The tracker takes the middle of the die below the combiner, with a channel
between the two so that the tracker's match logic and the eight intervention
buses do not converge in one place. That corner of the design is the most
congested, and it is where the SLVT cells will concentrate. Each DMA
port's logic sits behind its own pins, and the clock root sits at the middle of
the die. Every macro has a placement keep-out of 1 um. The floorplan script
finds the macros and pins by query, and the CI check holds the placed design to
these edges, the keep-outs and the orientations.

Power grid
----------

M1 and M2 carry the standard-cell rails. Straps on M5 and M6 are sparse because
signals need those layers, and M7 straps are moderate. M8 and M9 carry power
only and form a wide mesh, which must cover a large share of both layers
because only six bumps of each rail feed the block. Each bump lands on the M9
straps under a 20 um square. The macros block M1 to M4 and bring their supplies
out as M4 stripes across their width, so M5 straps run over every macro to
catch them. The SRAMs draw nearly half of the power, so their places are
checked against the VDD bumps, and the straps around them are kept dense.

The bumps are the sources for the IR analysis. The functional peak is the
throughput workload (all DMA ports at full rate and every core requesting each
cycle), and the shift peak is random data in all chains at 100 MHz. Sign-off
computes both, the shift mode in a second power run.

Scan
----

The design has full scan in 24 chains, balanced to one flop, in four stagger
groups of six chains. No group holds more than a quarter of the scan flops,
rounded up, which is how the test program limits shift current. Run r02 has
17,590 scan flops, so the limit is 4,398, and the groups hold 4,398, 4,398,
4,397 and 4,397.

Synthesis maps to plain flops, and a script swaps them for ``SDFHx1`` cells
after the floorplan. The two flops of the reset synchronizer keep their own
cells, which have an asynchronous reset, and are on no chain. After global
placement a second script assigns every flop to a group by location. It cuts
the die at the median flop in x and each half at its own median in y, so the
groups are four quadrants that meet at the middle of the die, where the clock
root sits. A clock gate and its flops form one cluster, which always goes to a
group whole. The cuts are then evened out by moving single flops across them,
so the groups are exactly balanced and no gate needs a clone. Every flop or
gate is hung on its group's root, and every SRAM clock pin on the root of the
quadrant that holds the macro's centre. The gates' test enable is ``scan_en``,
so every flop shifts.

Chains are then stitched by location within their group. Each group is cut into
six chains that differ by one flop at most, and since the groups differ by one
flop at most as well, every chain holds 732 or 733 flops. Within a group the
flops are ordered in a serpentine along horizontal strips, and consecutive runs
of that order form the chains. ``SDFHx1`` has only QN, so every flop inverts and
a chain of odd length inverts its data, which the shift simulation expects. The
chain and group order is written out as a hand-off view.

Hold in ``shift`` is signed off at both corners, and the shift simulation runs
through every chain on the final netlist.

Protocol models
---------------

The bus rules and the request pipeline are model-checked before the RTL is
written, each at the smallest size at which requests collide. The message model
covers the commands, answers and combined responses of the interface
specification, and treats any message that a state does not expect as an
error. The pipeline model follows the five stages cycle by cycle, with the snoop
slots, the tracker entries and the return rows, the match bypass, the
completions and moves forwarded into stages 3 and 4, the successor links, the
AR or AW register and the ID freed at the pins, and no other stall or bypass.
Both check ownership (one M or E copy, or only S copies), data, the order on a
line and deadlock, and each counterexample becomes a testbench case. The models
and what they leave out are described beside them.

Sign-off targets
----------------

============================================================ ================================================
target                                                       judged by
============================================================ ================================================
clock periods, uncertainty and OCV, both modes at SS and FF  ``signoff`` against the specification's limits
port budgets by interface and mode                           ``signoff`` against the specification's limits
static IR drop at the peak of each mode                      ``signoff`` against the specification's limits,
                                                             the shift mode in a second power run
SRAMs at exactly their required power figures                the sign-off power report
signals on M1 to M7 only                                     ``signoff`` against the specification's limits
one line every four cycles (workload run)                    ``signoff`` goal on
                                                             ``bench_mem_cycles_per_line``
one line every four cycles at the longest allowed round trip ``signoff`` goal on
                                                             ``bench_mem_cycles_per_line_at_limit``
outline from the utilization and aspect ratio                die-area goal at RTL freeze, and the floorplan
                                                             check
SLVT at most 35% of cells                                    the project's script
stagger gap between adjacent groups, both corners            the project's script, from ``shift`` clock
                                                             arrivals
a quarter of the scan flops per group, 24 balanced chains    the project's script
shift simulation through every chain                         the project's script, on the final netlist
no unknown control output after reset                        the project's four-state simulation
============================================================ ================================================
