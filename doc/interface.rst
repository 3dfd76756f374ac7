Scratchpad interface
====================

The scratchpad (module ``scratchpad``) is the 64 KB memory shared by the
eight handler cores and the packet DMA of one handler cluster. Nine request
ports of one form carry loads, byte-enabled stores and 64-bit atomics, the
scheduler allocates and frees message slots through a port of its own, and a
register ring on its own clock carries control and status. The memory is
built from eight partitions (module ``bank_pair``), each holding two banks,
whose ports are given at the end. How the block is built is in *Scratchpad
specification*.

All ports except the ring and the test ports are synchronous to the rising
edge of ``clk``. Every output of the block is driven from a flop, and
``core_req_ready``, ``dma_req_ready``, ``sched_alloc_valid`` and
``sched_free_ready`` also pass through an AND with the output of a reset
synchronizer. The data ports and the scheduler port each have their own.


Addresses
---------

A request carries the 13-bit address of a 64-bit word, so the block holds
8,192 words. Words are interleaved over the 16 banks.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Field
     - Bits
     - Meaning
   * - bank
     - ``addr[3:0]``
     - bank 0 to 15
   * - partition
     - ``addr[3:1]``
     - ``u_part_0`` to ``u_part_7``, holding banks 2k and 2k+1
   * - bank in partition
     - ``addr[0]``
     - bank 0 or bank 1 of the partition
   * - row
     - ``addr[12:4]``
     - 512 rows per bank
   * - slot region
     - ``addr[12]`` = 1
     - upper 32 KB, words 4,096 to 8,191
   * - slot
     - ``addr[11:6]``
     - slot 0 to 63, 64 words (512 B) each

The lower 32 KB is always accessible. An access to the slot region is served
only while its slot is allocated (see `Slot allocation`_). Memory contents
are undefined at power-up, and no reset changes them.


Ports of the scratchpad
-----------------------

The eight core ports are packed into flat vectors. The field of core port p
with width W is at ``[p*W +: W]``, so core 0 holds the low bits. The DMA port
is port 8 and has the same fields, unpacked.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 11 48

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - memory clock, 1.111 ns in func mode, 5 ns in shift mode
   * - ``rst_n``
     - 1
     - in
     - async
     - reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - reset of the ring domain, active low
   * - ``core_req_valid``
     - 8
     - in
     - ``clk``
     - request valid, one bit per core
   * - ``core_req_ready``
     - 8
     - out
     - ``clk``
     - port takes a request at the next edge if valid
   * - ``core_req_op``
     - 32
     - in
     - ``clk``
     - op code, 4 bits per core
   * - ``core_req_addr``
     - 104
     - in
     - ``clk``
     - word address, 13 bits per core
   * - ``core_req_be``
     - 64
     - in
     - ``clk``
     - byte enables of a store, 8 bits per core
   * - ``core_req_data``
     - 1024
     - in
     - ``clk``
     - 128 bits per core, operand A in bits 63:0 and operand B in bits 127:64
   * - ``core_req_tag``
     - 48
     - in
     - ``clk``
     - request tag, 6 bits per core
   * - ``core_rsp_valid``
     - 8
     - out
     - ``clk``
     - one-cycle pulse per response
   * - ``core_rsp_data``
     - 512
     - out
     - ``clk``
     - response data, 64 bits per core
   * - ``core_rsp_tag``
     - 48
     - out
     - ``clk``
     - tag of the request answered, 6 bits per core
   * - ``core_rsp_error``
     - 8
     - out
     - ``clk``
     - error response
   * - ``dma_req_valid``, ``dma_req_ready``
     - 1, 1
     - in, out
     - ``clk``
     - as for a core
   * - ``dma_req_op``, ``dma_req_addr``, ``dma_req_be``, ``dma_req_data``,
       ``dma_req_tag``
     - 4, 13, 8, 128, 6
     - in
     - ``clk``
     - as for a core
   * - ``dma_rsp_valid``, ``dma_rsp_data``, ``dma_rsp_tag``,
       ``dma_rsp_error``
     - 1, 64, 6, 1
     - out
     - ``clk``
     - as for a core
   * - ``sched_alloc_valid``
     - 1
     - out
     - ``clk``
     - a free slot is offered
   * - ``sched_alloc_ready``
     - 1
     - in
     - ``clk``
     - scheduler takes the offered slot
   * - ``sched_alloc_slot``
     - 6
     - out
     - ``clk``
     - the offered slot
   * - ``sched_free_valid``
     - 1
     - in
     - ``clk``
     - scheduler frees a slot
   * - ``sched_free_ready``
     - 1
     - out
     - ``clk``
     - high whenever the ``clk`` domain is out of reset
   * - ``sched_free_slot``
     - 6
     - in
     - ``clk``
     - the slot freed
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_taken``,
       ``ring_in_hop``, ``ring_in_addr``, ``ring_in_data``
     - 1, 1, 1, 4, 4, 32
     - in
     - ``ring_clk``
     - frame entering the ring
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_taken``,
       ``ring_out_hop``, ``ring_out_addr``, ``ring_out_data``
     - 1, 1, 1, 4, 4, 32
     - out
     - ``ring_clk``
     - frame leaving the ring
   * - ``scan_en``
     - 1
     - in
     -
     - scan enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     -
     - puts the ring domain on ``clk``
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - ``clk``
     - the top's eight chains
   * - ``part_scan_in``, ``part_scan_out``
     - 32, 32
     - in, out
     - ``clk``
     - chain j of ``u_part_k`` at bit 4k+j


Requests and responses
----------------------

A request is transferred at a rising edge of ``clk`` at which valid and ready
are both high, and we call that edge its acceptance edge. Ready comes from a
flop and does not depend on valid in the same cycle. The requester may
therefore raise, hold or drop valid and change the fields as it likes before
the transfer.

Each port has a one-entry port register, which takes the request at the
acceptance edge. The op code and slot checks are made once, on the request
as it is accepted, and their result stays with the request. A good request
leaves the port register at the first edge at which the port holds a credit
for the request's bank. There are ``REQ_DEPTH`` (4) credits for every pair of
port and bank. One is spent when a request leaves for the bank and returns
when the bank's arbiter takes the request from its queue. A request that
fails a check leaves at the first edge at which the port's one-entry error
register is free, including the edge at which the previous error response
leaves.

Ready is computed at every edge for the cycle that follows it. It is high
exactly when, after that edge,

* the block is not held in reset (see `Resets`_ for the first cycle),
* the error register was empty before that edge and is empty after it, and
* the port register is empty, or the port holds a credit for the bank of the
  request in it.

So ready is low in every cycle in which the error register holds a response
or will hold one after the edge that starts the cycle, and also in the cycle
after the edge at which an error response leaves. This holds back a second
request while an error request waits in the port register, and no request is
ever lost.

A response is a one-cycle pulse on ``rsp_valid`` with data, tag and error
valid in that cycle. The port never refuses it, and a port sends at most one
response per cycle. The response fields carry no meaning while
``rsp_valid`` is low. Every accepted request gets exactly one response,
stores included, and its tag is returned unchanged.

Latency and rate
~~~~~~~~~~~~~~~~

A load accepted at edge E0 that meets no conflict raises ``rsp_valid`` at
edge E6, so the data is at the port in the cycle after E6. We count this
load latency as 6 cycles, and it is the specification's limit. A conflict is
any of the following:

* another request of its bank granted at E2, or a write-back of its bank at
  E2 (an atomic or sub-word store to another row granted at E0, or a
  full-word store to another row granted at E0 while an older write-back of
  that row is in flight);
* another response for the same port leaving the landing buffers in the same
  cycle;
* no credit left for its pair of port and bank, or no landing credit for its
  bank.

An error response is raised two edges after acceptance at the earliest.

Each bank grants at most one request per cycle. Loads and full-word stores go
at one per cycle. Atomics and sub-word stores to different rows go at one
every second cycle, because they use the SRAM's single port twice.
Back-to-back atomics or sub-word stores to one word go at one per cycle,
from one port or from several. One port can send to one bank at one request
per cycle without a pause while no other port uses the bank. Uniformly
spread loads and stores, with any byte enables, on all nine ports sustain at
least 6 accesses per cycle.

Each bank's arbiter takes the nine queue heads in round-robin order. A head
that wins the round robin but needs the SRAM port while a write-back holds
it is granted within two cycles, because the arbiter starts no further
write-back until that head has gone.


Operations
----------

Operand A is ``data[63:0]`` and operand B is ``data[127:64]`` of the port's
field. Byte i of a word is bits 8i+7 to 8i, and ``be[i]`` enables it. Min and
max compare the old value with A.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Code
     - Op
     - Word afterwards
     - Response data
   * - 0
     - LOAD
     - unchanged
     - the word
   * - 1
     - STORE
     - bytes enabled by ``be`` taken from A, the others unchanged
     - 0
   * - 2
     - ADD
     - old + A modulo 2\ :sup:`64`
     - old value
   * - 3
     - SWAP
     - A
     - old value
   * - 4
     - CAS
     - B if old = A, else unchanged
     - old value
   * - 5
     - MIN
     - smaller of old and A, signed
     - old value
   * - 6
     - MAX
     - larger of old and A, signed
     - old value
   * - 7
     - MINU
     - smaller of old and A, unsigned
     - old value
   * - 8
     - MAXU
     - larger of old and A, unsigned
     - old value
   * - 9
     - AND
     - old AND A
     - old value
   * - 10
     - OR
     - old OR A
     - old value
   * - 11
     - XOR
     - old XOR A
     - old value
   * - 12 to 15
     - unused
     - unchanged, error response
     - 0

``be`` is used only by STORE. A store with ``be`` = 8'hFF is a full-word
store. Any other value, 0 included, makes a sub-word store, which reads the
word and writes it back merged. A sub-word store with ``be`` = 0 leaves the
word unchanged. The two kinds differ at the ports only in their rate.


Errors
------

A request gets an error response when

* its op code is 12 to 15, at any address, or
* it accesses the slot region and its slot is free as seen by the request
  (see `Slot allocation`_), whatever its op code.

The error response has ``rsp_error`` = 1, data 0 and the request's tag. It is
produced at the top, touches no memory and is not counted by any bank. It
counts in ERROR_COUNT.

The error response waits in the port's error register and is sent only in a
cycle in which no bank response for the port is ready to leave, so it never
delays a bank response. Ready stays low while it waits, so the port's
responses in flight drain and the wait is bounded by them.


Slot allocation
---------------

The slot table holds one bit per slot, and every slot is free after
``rst_n``. The scheduler takes slots from the offer port and returns them on
the free port. Both are valid/ready ports with transfers at rising edges of
``clk``.

Offer. When no offer is pending and a slot is free, the block offers the
lowest free slot: ``sched_alloc_valid`` rises and ``sched_alloc_slot`` shows
the slot. The slot is chosen when the offer starts and stays unchanged until
an edge at which ``sched_alloc_ready`` is high (the handshake) or a reset. A
lower slot freed while an offer waits does not replace it. It is considered
for the next offer. The slot is allocated from the handshake edge on. If a
slot is free after that edge, the next offer is shown in the following
cycle, so the scheduler can take one slot per cycle. When every slot is
allocated, ``sched_alloc_valid`` is low, and an offer appears in the cycle
after the edge at which a free makes a slot free. The lowest free slot is
taken after the allocation and the free of the edge at which the offer
starts.

Free. ``sched_free_ready`` is high whenever the ``clk`` domain is out of
reset. A free handshaken at an edge frees its slot from that edge on. A free
of a slot that is not allocated does nothing, and this includes the slot on
offer. An allocation and a free may be handshaken at the same edge. If they
name the same slot, the free finds the slot not yet allocated, so the slot
ends allocated.

Visibility. A request accepted at edge M is checked against the table as it
stood after edge M-1. It sees every allocation and free handshaken at an
edge before M, and none handshaken at M or later. The result is fixed then,
so a free while the request waits for credit does not change its outcome.

The scheduler must free only slots that it has been given, and a handler must
have the responses to all its slot accesses before its completion handler
frees the slot. An access accepted before a free still completes normally.

Allocation and free do not change memory. A slot handed out again holds what
its previous owner left.


Control ring
------------

The ring is a chain of nine nodes on ``ring_clk``: node 0 at the top, then
``u_part_0`` to ``u_part_7`` in that order, then ``ring_out_*``. Every node
registers the frame at every ``ring_clk`` edge, so a frame sampled at
``ring_in`` at edge k is on ``ring_out`` in the cycle after edge k+8. The
ring never stalls.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - frame present, other fields ignored when low
   * - write
     - 1
     - 1 for a write, 0 for a read
   * - taken
     - 1
     - set by the addressed node when it took the frame, sent as 0
   * - hop
     - 4
     - nodes still to pass before the addressed one
   * - addr
     - 4
     - register address in the node
   * - data
     - 32
     - write data, or read data on return

A node is addressed when it receives a valid frame with hop 0. Every node
passes the frame on with hop decreased by one modulo 16. Hop 0 addresses the
top's node, hop k (1 to 8) addresses ``u_part_(k-1)``, and hops 9 to 15
address no node. A frame returns with hop decreased by 9 modulo 16 and its
write and addr fields unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Frame
     - Taken when
     - Data on return
   * - read
     - the node holds a valid status snapshot
     - the register's value (0 at an unused address) if taken, else as sent
   * - write to CTRL (addr 0)
     - the node's crossing to ``clk`` is idle and its ``clk`` side is out of
       reset as seen in the ring domain
     - as sent
   * - write to another address
     - never, and it does nothing
     - as sent
   * - not addressed
     - as sent
     - as sent

A frame that is not taken passes unchanged except for its hop.

Host rule. The host keeps at most one frame in flight per node. It sends the
next frame to a node only after the previous one has returned, and sends a
frame again when it returns without taken. Frames to different nodes may be
in flight together, and a frame may enter in every ``ring_clk`` cycle. The
rule matters for writes: if a write were resent behind a newer write to the
same register, the older value could return into force. Away from resets,
with both clocks running, a node takes every write sent under this rule.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 8 56

   * - Node
     - Addr
     - Register
     - Access
     - Contents
   * - partition
     - 0
     - CTRL
     - RW
     - bit 0 count_enable (1 after ``rst_n``), bit 1 clear (writing 1 clears
       both counters, reads 0), other bits read 0
   * - partition
     - 1
     - BANK0_COUNT
     - RO
     - requests granted by bank 0 of the partition (bank 2k of ``u_part_k``)
       while count_enable is 1, 32 bits, wrapping
   * - partition
     - 2
     - BANK1_COUNT
     - RO
     - the same for bank 1 (bank 2k+1)
   * - top
     - 0
     - CTRL
     - RW
     - the same bits, controlling ERROR_COUNT
   * - top
     - 1
     - SLOTS_LO
     - RO
     - bit s is 1 if slot s is allocated, slots 31 to 0
   * - top
     - 2
     - SLOTS_HI
     - RO
     - slots 63 to 32, slot 32 in bit 0
   * - top
     - 3
     - ERROR_COUNT
     - RO
     - error responses sent on all nine ports while count_enable is 1, 32
       bits, wrapping

Other addresses read 0. Counters are 0 after ``rst_n``.

CTRL lives in the ``clk`` domain. A taken write is in force there within five
``clk`` cycles of the ``ring_clk`` edge at which the node took it. Reads
return a snapshot of the node's registers, which the ``clk`` side refreshes
about every six ``ring_clk`` cycles. A snapshot is never older than 20
``ring_clk`` cycles when it is read, so a read that reaches the node 20
``ring_clk`` cycles or more after it took a write returns the new
count_enable. A grant or an error in the same cycle as a clear may or may not
be counted.


Requests that meet
------------------

Wherever requests can meet on one word or one resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - one port, one word
     - executed and answered in request order
   * - several ports, one word
     - executed one at a time in the bank's grant order, which keeps each
       port's request order and is otherwise free
   * - atomics
     - each atomic reads and writes its word indivisibly, and the results are
       those of executing the requests serially in grant order (linearizable:
       a request whose response has been seen before another is accepted is
       ordered first)
   * - forwarding
     - invisible at the ports, at any distance between requests to one word
   * - full-word store, then load or atomic on the word
     - the later request sees the stored word, at any distance
   * - different words
     - independent
   * - responses of one port from one bank
     - in request order
   * - responses of one port from different banks
     - order free
   * - error responses of one port
     - in request order among themselves, order free against the port's other
       responses
   * - allocation or free against an access
     - as the visibility rule of `Slot allocation`_ gives, and an accepted
       access completes normally
   * - allocation and free of one slot at one edge
     - the slot ends allocated
   * - clear against a counted event in the same cycle
     - order free


Resets
------

Each reset is asserted at its pin at any time and released through a
synchronizer at the top. Each must be held low for at least 4 ``ring_clk``
cycles (40 ns) with both clocks running. The two may be asserted alone or
together, in any order.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Resets
     - Keeps
   * - ``rst_n``
     - port, error and response registers, request queues, bank pipelines,
       credits, landing buffers, the slot table (all free), CTRL
       (count_enable 1) and the counters
     - memory, and the ring, which keeps passing frames
   * - ``ring_rst_n``
     - frames in the ring, node registers and snapshots, the crossings on
       both sides
     - CTRL values, memory traffic, everything else in the ``clk`` domain

``rst_n`` alone:

* ``core_req_ready``, ``dma_req_ready``, ``sched_alloc_valid`` and
  ``sched_free_ready`` fall at once with the pin and stay low until the
  ``clk`` domain has left reset, so no port takes a transfer while the logic
  behind it is in reset.
* Requests in flight get no response. A response may still leave in the
  cycle in which ``rst_n`` falls and in the cycle after it. Such a response
  is complete and correct, and its request is answered. None leaves after
  that until requests arrive after the reset.
* Memory keeps its contents. A word written by a request that had not
  responded before the reset holds either its old or its new value. With
  several such requests to one word, it holds the result of some of them,
  each port's up to some point, in an order that keeps each port's request
  order.
* The ring keeps running. Each node sees ``rst_n`` through a synchronizer on
  ``ring_clk``. Counting the first ``clk`` edge after ``rst_n`` falls, a node
  takes no write from the third ``ring_clk`` edge after it and no read from
  the fourth, or one edge later where the first sample misses the change. A
  write taken at an earlier edge is undone by the reset like one taken before
  the fall, and a read taken then returns the snapshot from before the reset.
  Reads are taken again once a new snapshot has arrived after the reset.
* Every slot is free afterwards, so the scheduler must reset together with
  the block or forget its slots.

``ring_rst_n`` alone:

* Frames in the ring are dropped. ``ring_out_valid`` is low from the second
  ``ring_clk`` edge after ``ring_rst_n`` falls until frames sent after the
  reset return.
* A frame that leaves ``ring_out`` after ``ring_rst_n`` falls has returned.
  A write that returns taken is in force. One that has not returned may or
  may not have taken effect, so the host sends it again.
* Reads are taken again once the first snapshot after the reset has arrived.

After reset. Count the first rising ``clk`` edge after ``rst_n`` rises as
edge 1. The synchronizer releases at edge 2 and its register copy at edge 3,
so every ``clk`` flop of the top and the partitions leaves reset at edge 4.
Ready and ``sched_free_ready`` are first high in the cycle after edge 3, so
the first request or free can be transferred at edge 4, and it is served
normally. The first offer, of slot 0, is shown in the cycle after edge 3 or
edge 4. The data ports (with the partitions) and the scheduler port have a
synchronizer each. If ``rst_n`` rises so close to an edge that one of them
misses it, every one of these edges comes one cycle later on that side, so
the two sides may leave reset one cycle apart. After ``ring_rst_n``
rises, counted in the same way, the first frame that the host may present is
sampled at the fourth ``ring_clk`` edge, because earlier frames may be
dropped.


Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 1.111 ns, ``ring_clk`` at 10 ns
   * - shift
     - 1
     - 1
     - ``clk`` at 5 ns, and the ring domain also runs on ``clk``

The block has full scan, with eight chains at the top (``scan_in[i]`` to
``scan_out[i]``) and four in each partition (``part_scan_in[4k+j]`` to
``part_scan_out[4k+j]`` for chain j of ``u_part_k``). The chains are stitched
in the layout, so in the RTL every scan output is 0. The reset synchronizer
flops are the only flops off the chains. In func mode the scan outputs carry
no meaning, and in shift mode the block has no function beyond shifting.

``ring_clk`` may stop and restart at any time in func mode. Memory traffic
goes on, and the ring and its snapshots resume. A reset still needs both
clocks running (section `Resets`_).


Ports of the partition
----------------------

``bank_pair`` holds two banks, each of two 256 x 64 SRAMs, one ring node and
its four scan chains. Its requests come from the top's port registers over
the spine, which broadcasts every port's fields to all eight partitions with
one valid per partition. All its pins are on its west edge. The field of
port p (0 to 8) with width W is at ``[p*W +: W]``, and the field of bank b
(0 or 1) likewise.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 11 52

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - memory clock
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - synchronous reset, active low, from a top register
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock, or ``clk`` in shift mode
   * - ``ring_rst_n``
     - 1
     - in
     - ``ring_clk``
     - synchronous reset of the ring domain, from a top register
   * - ``scan_en``
     - 1
     - in
     -
     - scan enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - ``clk``
     - the partition's four chains
   * - ``req_valid``
     - 9
     - in
     - ``clk``
     - request of port p for this partition
   * - ``req_op``
     - 36
     - in
     - ``clk``
     - op code, 4 bits per port
   * - ``req_row``
     - 81
     - in
     - ``clk``
     - row (``addr[12:4]``), 9 bits per port
   * - ``req_bank``
     - 9
     - in
     - ``clk``
     - bank in partition (``addr[0]``), 1 bit per port
   * - ``req_be``
     - 72
     - in
     - ``clk``
     - byte enables, 8 bits per port
   * - ``req_data``
     - 1152
     - in
     - ``clk``
     - operands, 128 bits per port
   * - ``req_tag``
     - 54
     - in
     - ``clk``
     - tag, 6 bits per port
   * - ``req_credit``
     - 18
     - out
     - ``clk``
     - one-cycle pulse per request taken from a queue, bit b*9+p
   * - ``rsp_valid``
     - 2
     - out
     - ``clk``
     - one-cycle pulse per response, one bit per bank
   * - ``rsp_port``
     - 8
     - out
     - ``clk``
     - port answered (0 to 8), 4 bits per bank
   * - ``rsp_data``
     - 128
     - out
     - ``clk``
     - response data, 64 bits per bank
   * - ``rsp_tag``
     - 12
     - out
     - ``clk``
     - tag, 6 bits per bank
   * - ``rsp_credit``
     - 6
     - in
     - ``clk``
     - landing entries freed at the top, one bit per entry, 3 bits per
       bank
   * - ``ring_in_*``, ``ring_out_*``
     - 42, 42
     - in, out
     - ``ring_clk``
     - ring frame, fields as at the top

The partition has 1,470 inputs and 214 outputs. It is instantiated with no
parameter override.

Requests. At an edge at which ``req_valid[p]`` is high, port p's fields are
written into the request queue of port p in bank ``req_bank[p]``. The queue
has ``REQ_DEPTH`` entries and the partition never refuses a write. The top
keeps the queue from overflowing with its credits, so a write to a full queue
is a fault of the top. The partition sees only good requests.

Request credits. When a bank's arbiter grants the head of port p's queue,
``req_credit[b*9+p]`` is high for the one cycle after the grant edge.

Responses. A bank raises ``rsp_valid[b]`` for one cycle per response, with
``rsp_port``, ``rsp_data`` and ``rsp_tag`` of that bank valid in the same
cycle, and only while it holds a landing credit. It holds ``LAND_DEPTH`` (3)
landing credits after reset and spends one per response. Each bit set in
``rsp_credit[3b +: 3]`` returns one credit, and a credit returned in a cycle
can be spent on a response raised at the end of that same cycle. Responses
of one bank leave in grant order.

Reset. ``rst_n`` and ``ring_rst_n`` are sampled at ``clk`` and ``ring_clk``
edges. At an edge at which ``rst_n`` is sampled low the partition resets
and ignores ``req_valid``, and ``rsp_valid`` and ``req_credit`` are low from
that edge on.
