Painswick-IOCU interface
========================

This document gives everything that can be seen at the pins of ``iocu``:
the ports, their protocols, the configuration registers and what a reset does.
It is written so that a testbench can be built from it alone. Timing is given
in cycles of ``core_clk``. "Cycle t" is the clock cycle that starts at a rising
edge, and a signal "at the pins in cycle t" is driven after that edge and
sampled at the next one.

Parameters
----------

=================== ======= ==============================================================
name                value   meaning
=================== ======= ==============================================================
``TRACKER_DEPTH``   24      tracker entries, so memory IDs run 0 to 23
``SNOOP_SLOTS``     16      snoop slots, so snoop tags run 0 to 15
``SNOOP_WINDOW``    4       cycles from a snoop to the responses of all cores
``RESPONSE_DELAY``  3       cycles from the responses to the combined response
``PULL_LATENCY``    3       cycles from a pull to the first beat of the pulled data
``CORE_CREDITS``    2       request credits of each core
``READ_CAP``        3       read lines of one DMA port that may be in flight at once
``WRITE_SLOTS``     5       write lines of one DMA port that may be buffered at once
``RESET_CYCLES``    4       cycles after ``core_rst_n`` rises before the block accepts work
=================== ======= ==============================================================

The RTL takes ``TRACKER_DEPTH`` from 24 to 32, and ``READ_CAP`` is 4 only at 32. From depth 30 on, reads alone at the longest round trip (4 x depth - 1) miss one line every four cycles, because the 32 return rows then bind: 4.094 cycles a line at 30, 4.223 at 31 and 4.339 at 32. At depth 32 the rows also bind in mixes where reads are most of the lines: about 84% reads at the reset weights gives 4.026. A line is 64 bytes and
moves as four 128-bit beats. Beat k carries bytes 16k to 16k+15 of the line,
byte 0 of a beat in bits 7:0. Line addresses are written as address bits 39:6.

Ports
-----

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ===============================================================
port               dir   width description
================== ===== ===== ===============================================================
``core_clk``       in    1     functional clock, 850 MHz
``core_rst_n``     in    1     reset, active low, asynchronous assertion
``scan_clk``       in    1     scan shift clock, 100 MHz, test mode only
``scan_en``        in    1     scan enable, 0 in functional mode and capture, 1 in shift
``scan_in``        in    24    scan chain inputs
``scan_out``       out   24    scan chain outputs
================== ===== ===== ===============================================================

The chains are stitched in the layout, so in the RTL ``scan_in`` drives nothing
and ``scan_out`` is 0. ``scan_en`` must only change while both clocks are
stopped. While it is 1 every SRAM has its read and write enables held low, and
``scan_clk`` takes the place of ``core_clk`` for every register, which changes
only at a rising edge of ``scan_clk``.

DMA ports
~~~~~~~~~

Each of the six DMA ports (prefix ``dma0_`` to ``dma5_``) is an AXI4 slave with
128-bit data, 40-bit addresses and 4-bit IDs. Only the signals below exist.
AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION and the user signals are not
implemented and the integration leaves them unconnected.

================== ===== ===== ===================================
port               dir   width
================== ===== ===== ===================================
``awid``           in    4
``awaddr``         in    40
``awlen``          in    8
``awsize``         in    3
``awburst``        in    2
``awvalid``        in    1
``awready``        out   1
``wdata``          in    128
``wstrb``          in    16
``wlast``          in    1
``wvalid``         in    1
``wready``         out   1
``bid``            out   4
``bresp``          out   2
``bvalid``         out   1
``bready``         in    1
``arid``           in    4
``araddr``         in    40
``arlen``          in    8
``arsize``         in    3
``arburst``        in    2
``arvalid``        in    1
``arready``        out   1
``rid``            out   4
``rdata``          out   128
``rresp``          out   2
``rlast``          out   1
``rvalid``         out   1
``rready``         in    1
================== ===== ===== ===================================

Memory port
~~~~~~~~~~~

The memory port (prefix ``mem_``) is an AXI4 master with the same signal set,
but 5-bit IDs and the directions reversed. ``mem_awlen`` and ``mem_arlen`` are
always 3, ``mem_awsize`` and ``mem_arsize`` always 4 (16 bytes) and
``mem_awburst`` and ``mem_arburst`` always 1 (INCR). They are kept so that the
port connects to any AXI4 slave.

Coherent bus
~~~~~~~~~~~~

Each core c (0 to 7) has its own signals with prefix ``cbus<c>_``, and all cores
share the outputs with prefix ``cbus_``.

======================== ===== ===== ==========================================================
port                     dir   width description
======================== ===== ===== ==========================================================
``cbus<c>_req_valid``    in    1     a request this cycle
``cbus<c>_req_addr``     in    34    line address, bits 39:6
``cbus<c>_req_cmd``      in    2     request command (table below)
``cbus<c>_req_credit``   out   1     one credit returned this cycle
``cbus<c>_snoop_resp``   in    2     snoop response, read only in the snoop window
``cbus<c>_data_valid``   in    1     a pulled data beat this cycle
``cbus<c>_data``         in    128   pulled data beat
``cbus_snoop_valid``     out   1     a snoop this cycle
``cbus_snoop_addr``      out   34    line address, bits 39:6
``cbus_snoop_cmd``       out   3     snoop command (table below)
``cbus_snoop_tag``       out   5     tag of the transaction
``cbus_snoop_source``    out   4     requester: core 0 to 7, or 8 + p for DMA port p
``cbus_resp_valid``      out   1     a combined response this cycle
``cbus_resp_tag``        out   5     tag of the snoop it belongs to
``cbus_resp_kind``       out   3     combined response (table below)
``cbus_resp_shared``     out   1     another core keeps a clean copy
``cbus_pull_valid``      out   1     a pull this cycle
``cbus_pull_core``       out   3     the core that must drive the data
``cbus_pull_tag``        out   5     tag of the transaction the data belongs to
``cbus_fill_valid``      out   1     a fill beat this cycle
``cbus_fill_core``       out   3     the core that receives it
``cbus_fill_tag``        out   5     tag of the core's request
``cbus_fill_data``       out   128   fill beat
``cbus_fill_last``       out   1     the fourth beat of the line
======================== ===== ===== ==========================================================

Request and snoop commands:

====== =========== ========== ==================================================================
code   request     snoop      meaning
====== =========== ========== ==================================================================
0      ``RD``      ``RD``     core read
1      ``RDX``     ``RDX``    core read for ownership
2      ``UPG``     ``UPG``    core upgrade from S to M, no data
3      ``WB``      ``WB``     core writeback of a line that it evicted in M
4                  ``DMA_RD`` DMA read of the line
5                  ``DMA_WR`` DMA write of some or all bytes of the line
====== =========== ========== ==================================================================

Snoop responses: 0 ``MISS``, 1 ``CLEAN``, 2 ``DIRTY``, 3 ``RETRY``.

Combined responses:

====== ================ ===================================================================
code   kind             meaning
====== ================ ===================================================================
0      ``MEMORY``       done, the data comes from or goes to memory
1      ``INTERVENTION`` done, and one core supplies the line (a pull follows)
2      ``RETRY``        nothing happened, the transaction will be snooped again
3      ``DONE``         done, and no data moves (an upgrade, or a writeback whose writer
                        answered ``MISS``)
4      ``FAILED``       the retry limit was reached, the transaction is dropped
====== ================ ===================================================================

Coherent bus protocol
---------------------

The IOCU caches nothing. The cores keep their lines in MESI states and the
IOCU orders the transactions on each line, broadcasts each one as a snoop and
moves the data that the combined response selects. These are the MESI response
rules of the MMCC paper (Section 3, Tables 2 and 3), with one change taken from
it: a dirty line that another core reads moves to that core in M, and memory
is not written.

Requests and credits
~~~~~~~~~~~~~~~~~~~~

A core may send one request a cycle, and only while it holds a credit. Each
request uses one credit. The IOCU buffers ``CORE_CREDITS`` requests of each
core and returns a credit (``req_credit`` high for one cycle) when a buffered
request is granted. A core leaves reset with no credits. Once the block is out
of reset it returns ``CORE_CREDITS`` credits to every core, in two consecutive
cycles (see Reset).

The requests of one core are snooped in the order sent, except that a request
that waits behind another transaction on its line, or that is retried, can be
overtaken by later requests to other lines. A core must not send a request for
a line while its own writeback of that line has not had its combined response.

Snoop, responses and combined response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every transaction that is granted is broadcast once as a snoop, and again after
each ``RETRY``. If the snoop is at the pins in cycle t, every core, the
requester included, drives its response on ``snoop_resp`` in cycle
t + ``SNOOP_WINDOW`` exactly, and the combined response is at the pins in cycle
t + ``SNOOP_WINDOW`` + ``RESPONSE_DELAY`` (t + 7). At most one snoop leaves each
cycle, so at most one combined response leaves each cycle, in snoop order.

A core answers from the state of the line in its cache:

* ``MISS`` when it does not hold the line,
* ``CLEAN`` when it holds it in S or E,
* ``DIRTY`` when it holds it in M, or the line sits in its writeback buffer,
* ``RETRY`` only when it cannot answer now, and only to another requester's
  snoop. It never answers ``RETRY`` for a line in its writeback buffer or because
  of a request of its own that is queued for the same line.

Between its answer and the combined response, a core must not change the line,
so a store to a line in E or M waits. The core applies the state change of the
table below only when the combined response arrives and is neither ``RETRY`` nor
``FAILED``. A core that answered ``DIRTY`` keeps the data until the IOCU pulls
it, even when its state goes to I.

The IOCU combines the eight answers in this order:

1. Any ``RETRY`` gives ``RETRY``. After the retry limit it gives ``FAILED``.
2. An ``UPG`` whose requester answers ``MISS`` lost its copy to an earlier
   invalidation. It gives ``RETRY``, which does not count against the limit, and
   the transaction is snooped again as ``RDX`` with the same tag.
3. A ``DIRTY`` answer gives ``INTERVENTION`` and a pull from that core. For a
   ``WB`` only the writer's answer counts, and for any other command the
   requester's own answer is ignored. Only one core can answer ``DIRTY``. If
   several do, the lowest-numbered one is pulled. A ``WB`` or ``DMA_WR`` that
   would get ``INTERVENTION`` while the IOCU has no room for the pulled line gets
   ``RETRY`` instead, which does not count against the limit. This happens only
   while at least 16 lines of ``WB`` or ``DMA_WR`` that got ``INTERVENTION`` have
   not had their last W beat at the memory port.
4. A ``WB`` whose writer answered ``MISS`` and an ``UPG`` whose requester answered
   ``CLEAN`` give ``DONE``.
5. Everything else gives ``MEMORY``.

``resp_shared`` is 1 when a core other than the requester answered ``CLEAN``.
It is only meaningful for ``RD``.

State changes when the combined response is not ``RETRY`` or ``FAILED``:

=========== ======================================== ========================================= ===================
snoop       other cores                              requester                                 memory
=========== ======================================== ========================================= ===================
``RD``      M goes to I and supplies, E and S go     installs M after ``INTERVENTION``, S if   read, unless a core
            to S                                     ``resp_shared``, else E                   supplies
``RDX``     all go to I, M supplies                  installs M                                read, unless a core
                                                                                               supplies
``UPG``     all go to I                              S goes to M (``DONE``)                    none
``WB``      no change (they hold no copy)            drops the writeback buffer entry          written after
                                                                                               ``INTERVENTION``
``DMA_RD``  no change, M supplies and stays M        none                                      read, unless a core
                                                                                               supplies
``DMA_WR``  all go to I, M supplies                  none                                      written
=========== ======================================== ========================================= ===================

A line in a core's writeback buffer behaves as M for these rules. When an
``RD``, ``RDX`` or ``DMA_WR`` takes it, the entry leaves the buffer (its data
stays with the core until the pull), and the writeback that follows is answered
``MISS`` by its writer, so it completes with
``DONE`` and memory is not written.

A writeback that ends in ``FAILED`` leaves the line in the writeback buffer, and
the core must send the ``WB`` again.

For ``DMA_WR`` the IOCU always pulls a dirty line, even when the DMA write
covers the whole line, and merges the DMA bytes over it by the byte mask before
memory is written. A DMA read of a dirty line gets the data that the core
drives at the pull, and the core's line stays in M. Since the core may store to
the line after the combined response, that data can include such stores.

Pull
~~~~

After an ``INTERVENTION`` the IOCU pulls the line: ``pull_valid`` with
``pull_core`` and ``pull_tag`` at the pins in cycle u, no earlier than the
combined response. That core then drives ``data_valid`` and four beats on
``data`` in cycles u + ``PULL_LATENCY`` to u + ``PULL_LATENCY`` + 3, beat 0 first.
Pulls are at least four cycles apart, so only one core drives data at a time.
The pulls of one core come in the order of their combined responses.

Fill
~~~~

An ``RD`` or ``RDX`` (an ``UPG`` that became ``RDX`` included) gets its line on the
fill bus after its combined response: ``fill_valid`` in four consecutive cycles
with ``fill_core`` set to the requester, ``fill_tag`` to the transaction's tag,
beats 0 to 3 in order and ``fill_last`` on beat 3. The requester installs the
line when the last beat arrives. Fills of different lines may follow each other
without a gap, and their order is free.

A tag belongs to its transaction from its first snoop until the transaction
leaves its snoop slot: at a combined response that completes it, when its pull
is done, or in the first cycle in which ``mem_arvalid`` or ``mem_awvalid`` of its
memory access is high. The tag may
then be given to a new transaction while the fill of the old one is still to
come. The IOCU never gives a tag to a
request of a core while a fill with that tag to that core is still to come, so
``fill_core`` and ``fill_tag`` always name one request of that core.

Order on one line
~~~~~~~~~~~~~~~~~

Transactions on one line are snooped one at a time, in the order in which they
were granted. The next transaction on a line is snooped only after the one
before it has completed:

* ``RD``, ``RDX``: after the last beat of its fill has left the pins,
* ``UPG`` and a ``WB`` answered ``MISS``: after the combined response,
* ``WB`` after ``INTERVENTION``, ``DMA_WR``: after the memory write response,
* ``DMA_RD``: after the line is in the block (last memory beat or last pulled beat).

So a core that receives a fill has installed the line before any later snoop
of that line reaches it. Which of two requests to one line is granted first is
free, except that two read lines or two write lines of one DMA port are
granted in the order of their bursts (Supported transfers). The grant order
among requesters is weighted round-robin (Configuration registers), and a
transaction that waits or is retried keeps its place on its line.

Retry
~~~~~

After the k-th ``RETRY`` of a transaction, it is snooped again no sooner than
min(4k, ``BACKOFF_CAP``) cycles after that combined response, and no later than
min(4k, ``BACKOFF_CAP``) + 8 cycles after it while no other transaction waits
to be snooped again. The others that wait are the retried transactions and the
transactions woken because the one ahead of them on their line has completed.
When a snoop is answered ``RETRY`` after the transaction has already been
retried at least ``RETRY_LIMIT`` times, the combined response is ``FAILED`` and
the transaction is dropped. Every ``RETRY`` counts in k, including the one that
turns an upgrade into ``RDX`` and one given for want of room for a pulled line,
but only those that follow a core's ``RETRY`` answer count toward
``RETRY_LIMIT``. A core that receives ``FAILED`` for its request may send it
again. A DMA line that fails ends with ``SLVERR`` at its port. A retry changes
no state and reads no memory.

DMA ports
---------

Supported transfers
~~~~~~~~~~~~~~~~~~~

A DMA port accepts INCR bursts of 1 to 256 beats of 16 bytes (AxSIZE = 4) that
start on a 16-byte boundary and do not cross a 4 KB boundary. Every other burst
is answered with ``SLVERR`` and touches no memory: a read returns AxLEN + 1 beats of
zero data, and a write takes all its W beats and then returns one B. A port
counts the W beats of a burst from AWLEN, and WLAST is not checked. AxLOCK is
not supported, so an exclusive access cannot be expressed.

Each burst is split into line requests, one for each 64-byte line that it
touches. A port hands its read lines on for arbitration in the order of the AR
handshakes and its write lines in the order of the AW handshakes, and they are
granted in that order. A read line returns only the beats that the burst asked
for. A write line carries a 64-bit byte mask: a byte is written when its beat
belongs to the burst and its strobe is 1. A write line is presented for
arbitration only when all its beats are in the port's write buffer, so a master
that holds back W data holds only its own write slots.

Response order
~~~~~~~~~~~~~~

A port returns read data in the order of the AR handshakes and write responses
in the order of the AW handshakes, whatever the IDs. RID and BID echo the
burst's ID. Reads and writes of one port are not ordered with each other: a
master that needs a read to see its own write must wait for the B response.
A write response is sent when memory has acknowledged every line of the burst.

The ports take turns for read data that is already in the block, one beat a
cycle in all, and fills to the cores go first. So while there are no fills and
no writes, a port that holds RREADY high gets a beat at least once in every six
cycles until that data runs out.

Response codes: ``OKAY``, or ``SLVERR`` for an unsupported burst, a failed line or
a memory ``SLVERR``, or ``DECERR`` for the configuration window on ports 1 to 5 or a
memory ``DECERR``. Codes rank ``DECERR`` over ``SLVERR`` over ``OKAY``. A read
beat carries the code of its line, which for a line read from memory is the
worst code of its four memory beats, and a beat whose line ended with
``SLVERR`` or ``DECERR`` carries zero data. A write response carries the worst
code of its lines.

Limits
~~~~~~

A port holds at most ``READ_CAP`` read lines that it has handed on for
arbitration and whose last beat it has not yet read from its return row.
The beats that it has read, up to three, then wait for RREADY in the port's R
buffer, so a master that holds RREADY low stops only its own reads. A port
buffers at most ``WRITE_SLOTS`` write lines in its write slots, and its W
register holds up to two more W beats, which it takes even before their AW
handshake.

Apart from these limits, flow control is by the ready signals only. AR and AW
each enter an address buffer of two bursts, and the port stops taking AR or
AW while that buffer is full. The older burst in the buffer moves to the
port's burst queue only while that queue has room. The read queue holds four bursts, each
until its last beat has been read into the R buffer, and the write queue
holds eight, each until its B response is queued. A read burst to memory
also waits until the memory read burst before it has been split into line
requests, which waits for ``READ_CAP``, and a write burst waits until the
write burst before it has had all its W beats taken, which for memory waits
for free write slots. So AR or AW can stop while only three bursts are open.
Ports 0 to 3 and 4 to 5 behave alike.

Memory port
-----------

Every memory access is one 4-beat INCR burst of a whole line. Its ID is a
tracker entry (0 to ``TRACKER_DEPTH`` - 1), which has at most one access
outstanding, from the first cycle of its ``mem_arvalid`` or ``mem_awvalid`` to
its last read beat or write response. An ID can be on AR or AW again in the
cycle after that beat or response is at the pins, and not earlier. The ID order
is free.

A read is issued only after the combined response of its transaction is
``MEMORY`` (``RD``, ``RDX``, ``DMA_RD``, and an ``UPG`` after its conversion to
``RDX``), so a transaction that ends with ``INTERVENTION``, ``DONE`` or ``FAILED``
reads nothing. The AR of a read, and the AW of a ``DMA_WR`` answered
``MEMORY``, are at the pins in a later cycle than the combined response. A
write is issued after the combined response of a ``DMA_WR``, or after the pull
of a ``DMA_WR`` or ``WB`` that got ``INTERVENTION``. Writes carry the merged
line, with ``mem_wstrb`` all ones when a core supplied the line and
the DMA byte mask otherwise. A byte whose ``mem_wstrb`` bit is 0 carries no
defined value. W beats follow the order of the AW handshakes. At most one
access starts in a cycle, so ``mem_arvalid`` and ``mem_awvalid`` never rise in
the same cycle.
Read data of different IDs may be interleaved. ``mem_rready`` and
``mem_bready`` are 1 whenever the block is out of reset. A memory ``SLVERR`` or
``DECERR`` is passed to the DMA port, and is dropped for a core transaction,
whose fill carries the data that memory returned.

Accesses to one line never overlap. Because the next transaction on a line is
snooped only after the one before it has completed (Order on one line), an
access to a line is issued only after the previous access to that line has had
its last read beat or its write response at the pins. A read and a write of one
line therefore reach memory in the order of their transactions.

Configuration registers
-----------------------

The configuration window is the top 4 KB of the address space, from
``0xFF_FFFF_F000``. It is reached from DMA port 0 only, by single-beat bursts
(AxLEN = 0). A register holds 32 bits in bits 31:0 of a 16-byte beat, so the
registers are 16 bytes apart. A write changes the bytes whose ``wstrb`` bits 3:0
are 1. A read returns 0 in bits 127:32. A burst of more than one beat gets
``SLVERR`` and changes nothing. Offsets that are not listed read 0, writes to them
and to read-only registers are ignored, and both get ``OKAY``. Bits outside
the fields of the table read 0 and ignore writes (``DMA_WEIGHT`` bits 31:4,
``RETRY_CTRL`` bits 7:4 and 31:16). A burst is judged by
its start address. On ports 1 to 5 every burst that starts in the window gets
``DECERR``, whatever its length or form, and on port 0 a window burst that is not
a supported single beat gets ``SLVERR``. Accesses to the window are answered in
order with the port's other accesses. A configuration read is performed once
every earlier read of the port has been issued, and a configuration write takes
effect once every earlier write of the port has its response, and at the
latest in the cycle after its own B is first valid. A read and a write
of the window are not ordered with each other. ``STATUS``, ``RETRY_COUNT`` and
``FAIL_COUNT`` follow their events one cycle later.

========= =============== ====== ============== =============================================================
offset    name            access reset          fields
========= =============== ====== ============== =============================================================
``0x000`` ``ID``          RO     ``0x494F4355`` block identifier
``0x010`` ``CORE_WEIGHT`` RW     ``0x00000000`` bits 4c+3:4c: core c gets field + 1 grants a turn
``0x020`` ``DMA_WEIGHT``  RW     ``0x00000003`` bits 3:0: the DMA queue gets field + 1 grants a turn
``0x030`` ``RETRY_CTRL``  RW     ``0x00004008`` bits 3:0 ``RETRY_LIMIT``, bits 15:8 ``BACKOFF_CAP`` in cycles
``0x040`` ``STATUS``      RO     ``0x00000000`` bits 5:0 tracker entries (memory IDs) in use
``0x050`` ``RETRY_COUNT`` RO     ``0x00000000`` combined responses ``RETRY``, saturating
``0x060`` ``FAIL_COUNT``  RO     ``0x00000000`` combined responses ``FAILED``, saturating
========= =============== ====== ============== =============================================================

Arbitration is round-robin over the eight cores and the DMA queue, in that
order, and a requester keeps the grant for up to its weight + 1 consecutive
grants while it keeps requesting. A transaction that waited behind another on
its line, or that was retried, re-enters ahead of new requests. While the
block lacks free snoop slots for the requester whose turn it is, it grants no
new request, and that requester keeps its turn. So a requester
that keeps requesting is granted at least once in every sum of the other
requesters' turns, plus the re-entering transactions in that time.

Reset
-----

``core_rst_n`` is the reset of the block and of every attached interface, as
ARESETn is for both ends of an AXI link. It is asserted asynchronously and
released through a synchronizer. It must stay low for at least two rising
edges of ``core_clk``. Let edge 0 be the first rising edge of
``core_clk`` at which ``core_rst_n`` is high. Every ready and valid output, and
every ``req_credit``, is 0 while ``core_rst_n`` is low (from the second rising
edge after it falls) and up to edge ``RESET_CYCLES``. From edge ``RESET_CYCLES``
on the block accepts transfers on every port, and ``req_credit`` of every core
is 1 in the cycles that start at edges ``RESET_CYCLES`` and ``RESET_CYCLES`` + 1.

A reset drops every transaction in flight, clears every register to its reset
value and returns no credits. The attached masters and the memory controller
are reset by the same pin, so nothing is left outstanding on any side. The
SRAM contents are not cleared, and nothing reads a row before writing it.
