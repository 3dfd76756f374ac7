Scratchpad specification
========================

The scratchpad is the 64 KB memory of one handler cluster of the NIC, shared
by its eight handler cores and its packet DMA. It holds 16 banks of 512 x 64
bits, each built from two ``fakeram_256x64`` macros of the ASAP7 kit, with
words interleaved across the banks. Every bank serves loads, byte-enabled
stores and 64-bit atomics, and the upper 32 KB is handed out as 64 message
slots of 512 B. The block runs at 900 MHz (1.111 ns) at SS, 0.63 V, 100 C,
with RVT and LVT cells only, since the product has no SLVT mask.

The design has two levels. ``bank_pair`` is a hardened partition holding two
banks, placed eight times as ``u_part_0`` to ``u_part_7``. ``scratchpad`` is
the top, with the port stage, the request spine, the response merge, the slot
allocator and the head of the control ring. What is seen at the ports and in
the ring registers is specified in *Scratchpad interface*, and this document
says how the block is built to give it.


Address map
-----------

The address fields are given in *Scratchpad interface*, section "Addresses".
They place the words as follows.

* Consecutive words go to consecutive banks, so a linear stream spreads over
  all 16 banks and all eight partitions.
* Partition k holds banks 2k and 2k+1, so its eight word addresses out of
  every 16 are those with ``addr[3:1]`` = k.
* ``row[8]`` (``addr[12]``) picks the SRAM of the bank and ``row[7:0]`` is its
  address. The slot region is therefore exactly the upper SRAM of every bank,
  and one slot of 64 words takes four rows in each of the 16 banks.

The top uses ``addr[3:1]`` to pick the partition's valid and sends the bank
bit and the row on the spine. The partition never sees the partition number.


Operations
----------

The semantics of every op code are in *Scratchpad interface*, section
"Operations". In the bank they fall into two classes by when they use the
SRAM's single port.

* S0 only. A load reads in S0. A full-word store (``be`` = 8'hFF) writes in
  S0 and needs no read.
* S0 and S2 (S2 writers). Atomics and sub-word stores read in S0 and write
  the result back in S2. A full-word store granted while an older S2 writer
  of the same row is in flight is deferred to its own S2, so that writes to
  one row land in grant order.

A request granted while an older S2 writer of its row is in S1 or S2 is
forwarded. It takes its old value from the last two S2 results and skips the
S0 read. Back-to-back atomics on one word therefore run at one per cycle,
since each needs the port only in S2. Atomics on different rows run at one
every second cycle.

A full-word store written in S0 leaves no S2 result, and a later request to
its row reads the SRAM, which returns the stored word one cycle later.
Forwarding covers only S2 writers for that reason.

The unused op codes 12 to 15 and accesses to free slots never reach a bank.
The top answers them with an error response.


Pipeline and load latency
-------------------------

A load that meets no conflict is answered 6 cycles after it is accepted,
which is the specification's limit. The conflicts are listed in *Scratchpad
interface*, section "Latency and rate". There is no spare stage, so each
stage below is also a timing budget.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Where
     - Register loaded
   * - E0
     - top, west strip
     - port register takes the request (valid and ready)
   * - E1
     - partition
     - request queue entry of that port in the target bank, written straight
       from the spine
   * - E2
     - partition
     - arbiter grant, SRAM address, S1 request register (S0 access)
   * - E3
     - partition
     - SRAM read data into the S2 base register (S1)
   * - E4
     - partition
     - S2 result written back, response queue head and bank outputs
   * - E5
     - top, west strip
     - landing buffer entry of that bank
   * - E6
     - top, west strip
     - port response register, data at the port

In the cycle before E0 the port stage checks the incoming request's op code
and slot against the slot table, and at E0 it registers the result with the
request. The table register stands by the scheduler port, far from the west
ports, so every port stage holds its own copy of the table, registered one
cycle later and corrected by the allocation and the free handshaken at the
last edge, which the port stage registers itself from the allocator's
handshakes at that edge. The check therefore sees exactly the table register
and reads only its own stage's flops and its port's address. The corrected
copy is formed from those flops early in the cycle, so only its select by the
decoded slot number is on the input path. At the
same edge it registers one spine valid per partition for the request that it
will hold, set when that request is for the partition and has a credit left
after the edge. The check result is too late for these flops, so a new
request that fails clears a flop of its own, which masks the spine valids and
the credit spend with one gate in the cycle after. A good request with credit
is therefore written into the queue at E1 from flops, one gate and wire. A
failing one moves to the port's error register at E1 if it is free.

The stage budgets at SS are in `Timing`_.


Top units
---------

* Port stage, one per port. It holds the port register with its check result,
  its copy of the slot table, the 16 credit counters of its port, the eight
  spine valid flops and the one-entry error register. Ready is driven from a
  flop, computed a cycle ahead from the next credit state, the error register
  state before and after the edge and the bank of the request that will be
  held. Ready treats the error register as full in the cycle in which it
  drains, to keep the merge's drain decision over all 16 landing buffers off
  the ready flop. The port budgets leave no room for a credit lookup after
  the clock. The flop's output is ANDed with the reset synchronizer's output.
* Credit counters, one per pair of port and bank (144). Each starts at
  ``REQ_DEPTH``, is spent when a request is written to the queue and
  returned by the partition's registered ``req_credit`` pulse. The port
  stage registers every returning pulse as it arrives (144 flops, no reset)
  and counts it one cycle later, so the wire from the partition ends at a
  flop with no logic on it.
* Request spine. Each port's fields are broadcast to all eight partitions
  with one valid per partition, so every partition sees all nine ports. That
  is 9 x 156 = 1,404 bits and 72 valids. Fields and valids both leave flops
  of the port stage, so the spine is wire from the flop to the queue entry.
* Response merge. Each bank writes its responses into its own landing buffer
  of ``LAND_DEPTH`` entries at the top, on credits held in the bank. A
  landing buffer is not a FIFO for the ports. Each port takes its own oldest
  entry in each buffer, so a response never waits behind another port's.
  Each port has a round-robin arbiter over the 16 buffers and a response
  register that drives the port. The error register has the lowest fixed
  priority and sends only in a cycle with no landing response for its port.
  Each buffer keeps, per port, a pending bit and a one-hot select of that
  port's oldest entry in flops, so the merge compares no ages after the
  clock. Entries freed in a cycle return to the bank as one registered bit
  per entry (``rsp_credit``) in the next cycle.
* Slot allocator. A 64-bit table of allocated slots, offered lowest free slot
  first on the scheduler port and freed by slot number. Besides the table it
  gives the port stages the allocation and the free of the coming edge (valid
  and slot), which each port stage registers beside its copy of the table. The port stage checks an incoming request against the
  table as it stands in its acceptance cycle, which gives the visibility rule
  of *Scratchpad interface*, section "Slot allocation". The offered slot is
  chosen when the offer starts and held until the handshake.
* ERROR_COUNT, ring node 0 and the top's CTRL register.
* Three reset synchronizers and their register copies (``rst_n`` by the
  west ports and by the scheduler port, ``ring_rst_n`` by the ring), the
  test clock mux of the ring domain, and the top's eight scan chains.


Partition units
---------------

Each of the two banks holds the following.

* Request queues, one FIFO of ``REQ_DEPTH`` entries for each of the nine
  ports, written straight from the spine. Each entry's register is behind
  its own clock gate. An entry holds op, row, byte enables, data and tag (155
  bits).
* Request arbiter, round robin over the nine queue heads. It grants only
  while the response queue has room for the request and everything in flight
  (``rsp_count + s1_valid + s2_valid < RSP_DEPTH``). A head that needs the
  SRAM port in S0 is not eligible in a cycle in which S2 writes back. When
  the round-robin winner is held only by a write-back, no S2 writer is
  granted until it goes, and only forwarded loads may pass it. The winner
  therefore waits at most two cycles, and a stream of atomics on one row
  cannot starve another row.
* Read-modify-write pipeline. S0 issues the SRAM read, or the write of a
  full-word store. Only the SRAM that ``row[8]`` selects is enabled. S1
  registers the read data, and only from an enabled read, because the macro's
  output is unknown after a cycle without chip enable. S2 selects the old
  value, computes the atomic or merges the enabled bytes, writes back, and
  forms the response.
* Forwarding results. S2 keeps the result and row of its last two cycles, and
  only S2 writers' results count. A forwarded request takes the youngest
  matching result.
* Response queue of ``RSP_DEPTH`` entries whose head is the bank's output
  register, with a counter of landing credits that starts at ``LAND_DEPTH``
  and adds the bits of ``rsp_credit``.
* The partition also holds one ring node, with BANK0_COUNT and BANK1_COUNT,
  and its four scan chains.

The 64-bit add or compare, the operation select and the forward mux form a
loop through the last-result register that must close in one cycle with LVT
as the fastest cell. This loop and the spine set the clock.


Credit loops and queue sizes
----------------------------

Three credit loops set the queue sizes. A loop of n cycles needs n credits
for one transfer per cycle.

Request queues. The loop runs as follows for a request that meets no
other port in its bank.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Credit
   * - E1
     - spent, the request is written into its queue and the counter drops
   * - E2
     - the queue pops at the grant and the partition registers ``req_credit``
   * - E3
     - the port stage's return register takes the pulse
   * - E4
     - the counter takes the credit back, and the ready, send and spine
       valid flops computed at this edge already count it
   * - E5
     - spent again

The loop is four cycles, so one port reaches one bank at ``REQ_DEPTH`` / 4
requests per cycle at most. From depth 4 up one port reaches one bank every
cycle, and one core's back-to-back atomics on one word run one per cycle. At
3 a port reaches a bank in three cycles of four, and at 2 in two of four.
The bank still takes back-to-back atomics on one word at one per cycle at
any depth when they come from two or more ports, and uniform traffic seldom
streams one port into one bank. Depths 2 and 3 therefore stay legal. The
workload run must give at least 6 accesses per cycle at depths 3 to 8 and at
least 5 at depth 2.

We use 4, which meets the loop with no margin. A port that streams into one
bank therefore pauses for a cycle whenever one of its requests waits a cycle
behind another port's grant.

Before the return register the loop was three cycles and depth 4 left one
credit spare. The register was added because the credit wire and the
counter logic behind it missed setup in sign-off run
``scratchpad_signoff_3`` by 106.3 ps at SS, from ``u_part_0/req_credit[8]``
to port 8's ``spine_valid_q[7]``. A wire that crosses most of the die leaves
no room for the count and the credit select in the same cycle. With the
register the testbench's workload run gives 8.12 accesses per cycle (8.09
before), and the load latency stays 6 cycles, since a load that finds a
credit free does not wait on the loop.

The testbench was also built at depths 2 and 3 for a trial, with the
register and without it. Its run of one port's back-to-back atomics on one
word passed only at depth 3 without the register. With the register it
stopped at depth 3 on the fourth response, one idle cycle after the third,
and at depth 2 on the third, two idle cycles after the second, as the
four-cycle loop predicts. The workload run gave 8.17 and 8.09 accesses per
cycle with the register at depths 2 and 3 (8.10 and 8.03 without), since
uniform traffic seldom streams one port into one bank.
A second trial build at both depths, with the register, also passed the
resets run and the random run with seed 1, with the credit checks on, and
its workload run gave 8.10 accesses per cycle at each.

Response queues. The arbiter counts the queue, S1 and S2 against
``RSP_DEPTH``, so a grant holds its place from the grant decision until the
cycle after its response is sent, four cycles in all. At one response per
cycle there are two requests in flight, the new grant and the head being
sent, so ``RSP_DEPTH`` must be at least 4.

Landing buffers. A bank spends a landing credit when it raises ``rsp_valid``
at E4. The entry lands at E5 and is freed at E6 at the earliest, when the top
registers one bit per freed entry. The bank lets those bits into its send
decision in the cycle they arrive (a credit is available when its counter is
not zero or any bit is set), so the credit is spent again at E7. The loop is
three cycles, and ``LAND_DEPTH`` must be at least 3 for one bank to send one
response per cycle. We use 3, which meets the loop with no margin. The
returning bits cross the long wire from the top into that decision, which the
``rsp_credit`` budget below covers. A response that waits in the buffer for
its port's round robin holds its credit longer, and the bank then pauses.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Queue
     - Loop (cycles)
     - Minimum
     - Chosen
   * - request queue per port and bank
     - 4
     - 4
     - ``REQ_DEPTH`` = 4 (legal 2 to 8)
   * - response queue per bank
     - 4
     - 4
     - ``RSP_DEPTH`` = 4
   * - landing buffer per bank
     - 3
     - 3
     - ``LAND_DEPTH`` = 3


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 14 22

   * - Clock
     - Source
     - Period
     - Mode
     - Setup uncertainty
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - func
     - 35 ps
   * - ``ring_clk``
     - port ``ring_clk``, asynchronous to ``clk``
     - 10 ns
     - func
     - 300 ps
   * - ``clk``
     - port ``clk``, shift clock
     - 5 ns
     - shift
     - 35 ps

Hold uncertainty is 10 ps on every clock.

``clk`` enters on the top's west edge between core 3 and core 4, because the
port registers and landing buffers are its largest load and carry the
tightest port budgets. The top's tree drives the west strip and the clock pin
of each partition, and each partition builds its own tree. The top balances
its own sinks against the partition's insertion delay, which it reads from
the partition's timing view, so that the spine and response stages see
little skew.

``ring_clk`` enters on the east edge. A clock mux at the top (``clock_mux``,
an AND-OR of two kit cells) passes ``ring_clk`` in func mode and ``clk`` when
``test_mode`` is 1, and its output clocks ring node 0, the ring's reset
synchronizer and the ``ring_clk`` pin of every partition. The ring domain is
therefore on ``clk`` in shift mode, and chains need not follow the domains.
``test_mode`` is static in each mode and changes only while the clocks are
stopped or the ring is in reset.

``clk`` and ``ring_clk`` are asynchronous. Signals cross only through the
ring nodes' handshakes (see `Control ring`_) and the reset views, each into
a two-flop synchronizer. The held data of a handshake is stable for at least
two cycles of the receiving clock before the synchronized request arrives,
so its path must be shorter than that. The constraints bound it to one
``clk`` period (1.111 ns) as a maximum delay.


Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each
is asserted asynchronously at its pin and released through a synchronizer at
the top (``reset_sync``, two flops with an asynchronous clear, which synthesis
maps to DFFASRHQNx1). ``rst_n`` has two, one beside the west ports and one
beside the scheduler port, so that each drives only the outputs near it. The
synchronizer's output falls with the pin and forces every ready,
``sched_alloc_valid`` and ``sched_free_ready`` low at once, because a
registered reset would let a port take a transfer on the first reset edge. A
register copy of each synchronizer output resets every other register of its
side. The west copy (``core_rst_n``) resets the port stages and the response
merge and goes to every partition, so every partition leaves reset on the same
edge. The scheduler copy resets the slot allocator, ring node 0's ``clk`` side
and ERROR_COUNT, and the ring copy the ring domain. The two ``rst_n`` sides
may leave reset one cycle apart when the pin rises close to an edge. Each
side's ready or offer waits for its own copy, so no port takes a transfer
early. All those registers use synchronous resets, since no ASAP7 scan flop
has an asynchronous reset.

Release of ``rst_n``. Counting the first ``clk`` edge after the pin rises as
edge 1, the synchronizer releases at edge 2, the ready and free-ready flops
compute their first value at edge 3, and the register copy releases every
other register at edge 4. The first request can therefore be taken at edge 4,
as *Scratchpad interface*, section "Resets" states. The ring domain follows
the same count on ``ring_clk``.

Credits across a reset. ``core_rst_n`` is sampled low at two edges at least
(edges 2 and 3 above, for the shortest pulse on the pin). At the first of
them the partitions empty their queues and clear ``req_credit``, and the
counters load ``REQ_DEPTH``. The port stages' return registers have no
reset and may take a last pulse at that edge, but they load the cleared
``req_credit`` at the next, while the counters are still held. No credit
from before the reset is counted, and the counters and queues restart
together, full and empty.

Each ring node resets its handshakes while the other side's reset, seen
through a two-flop synchronizer, is active, except the CTRL write's
acknowledge, which ``rst_n`` alone clears (section "Control ring"). The
minimum reset length follows from that.

* ``rst_n``. The register copy falls at the first ``clk`` edge, within
  1.1 ns. The ring side of each node samples it at the next ``ring_clk`` edge,
  passes it through the second flop at the edge after, and clears its
  handshake and snapshot at the third, so within 30 ns of the copy falling.
  A first sample that misses the change can only come right at it, so a
  metastable sample adds no more than about 1 ns. The ``clk`` side must stay
  in reset until then, or it could apply a CTRL write that the ring side
  still holds from before the reset.
* ``ring_rst_n``. The ring copy falls at the first ``ring_clk`` edge and the
  nodes reset at the second. The ``clk`` side of each node sees it after
  three ``clk`` cycles at most.
* The ``clk`` domain alone needs two ``clk`` cycles.

Both resets must therefore be held low for at least 4 ``ring_clk`` cycles
(40 ns) with both clocks running. A reset of one domain alone does what
*Scratchpad interface*, section "Resets" gives. Memory is never cleared,
requests in flight are dropped, and a ring reset keeps the CTRL values of the
``clk`` domain.


Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - operation, ``clk`` at 1.111 ns and ``ring_clk`` at 10 ns
   * - shift
     - 1
     - 1
     - scan shift at 5 ns, every flop on ``clk``

The block has full scan, with four chains per partition and eight at the
top. Scan flops are swapped in after the floorplan and the chains are
stitched by location after the first global placement, so the RTL ties every
scan output to 0. Clock gates are the kit's ICGx1 cell behind the
``clock_gate`` wrapper, with the test enable on ``scan_en``, so a gated
register shifts. The reset synchronizer flops (DFFASRHQNx1) have no scan
twin and are the only flops off the chains. At the estimated flop counts a
partition chain holds about 3,300 flops and a top chain about 1,000.


Control ring
------------

Control is a ring of registers on ``ring_clk``. A frame passes one node per
ring cycle, from the top's node 0 through ``u_part_0`` to ``u_part_7`` in
floorplan order and back to ``ring_out_*``. Frames are addressed by a hop
count, since the eight partitions are identical. The frame format, the
registers and the host rule are in *Scratchpad interface*, section "Control
ring".

Each node (``ring_node``) has two crossings, both four-phase request and
acknowledge handshakes of level signals with held data.

* CTRL write, ring to ``clk``. The ring side takes a write only while its
  handshake is idle and the ``clk`` side is out of reset as seen through its
  synchronizer. It then holds the two data bits and raises the request. The
  ``clk`` side applies the write on the request's rising edge, and the clear
  bit becomes a one-cycle pulse. A ring reset clears the request but not the
  acknowledge, so every write taken at the ring edge before the nodes reset
  is applied. The request stays high for a whole ring cycle, which the
  ``clk`` side sees within four cycles at the specified clocks, and the held
  data can change only at a take two ring edges later.
* Status snapshot, ``clk`` to ring. The ``clk`` side captures CTRL and the
  node's status words into a hold register and raises the request whenever
  the handshake is idle, so the snapshot is refreshed continuously, about
  every six ring cycles. The ring side copies the hold register on the
  request and marks the snapshot valid. Reads are taken only from a valid
  snapshot.

A ring cannot stall, so each frame carries a taken bit, and the host sends
again any frame that returns without it. The host keeps at most one frame in
flight per node. If it resent an untaken write behind a newer one to the same
register, the older value would come back into force (A, B and C written
without waiting, B not taken, C taken, B resent).


Floorplan
---------

Top
~~~

The top is a rectangle of 2:1 aspect with the long edge west, first
estimated at 320 x 640 um. The partitions stand in four columns of two rows,
all in the same orientation and all facing west, so each column has its
spine channel on its west side and data flows east and back.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size
     - Derivation
   * - width
     - 320 um
     - west strip 35 + 4 x (channel 12 + partition 57) + east strip 9
   * - height
     - 640 um
     - 2 x partition 310 + row channel 12 + 4 um at each edge
   * - west strip
     - at least 35 um
     - about 1,500 vertical wires at its mid-height
   * - channels
     - at most 12 um
     - requirement, between columns and between the rows

* West strip. It holds the port stage, the landing buffers, the response
  merge and the credit counters, in port order from north to south (cores 0
  to 7, then DMA), beside the port pins from the pin file. Each port's 156
  spine bits cross its mid-height once to reach the far row, which with the
  valids and credit returns makes about 1,500 vertical wires. The vertical
  layers give 27.8 (M3), 20.8 (M5) and 15.6 (M7) tracks per um, 64.2 in all,
  so the wires need 23.4 um at full use and about 33 um at the 70% that the
  power straps and pin access leave. The strip's width is set by this cut,
  not by its cells. The merge adds its own 48 landing entries of 64 bits,
  which reach ports north and south of them, so about 3,400 nets cross the
  cut on the RTL and the layout uses 80 um (the top floorplan notes).
* Channels. They hold the spine and response repeaters, the clock trunk and
  the pin access of the partition to their east.
* East strip. It holds the scheduler port registers, ring node 0, the reset
  synchronizers and the scan ports, next to their pins.
* Routing. Top signals use M1 to M7, and over the partitions only M6 and M7
  are free. A column is 69 um wide, about 1,000 M7 tracks once the power
  vias are taken out, while each row's partitions need 1,413 spine bits, so
  the spine must not run along the columns. Each row's pin band is fed by its
  own M6 run at the band's height. Every bit runs east once per row and
  crosses between the rows once, on M7 near the west strip or spread over the
  channels. With the responses and credits coming west, a row's band carries
  about 2,100 M6 wires, 134 um of the partition's 310 um height.
* Power. M8 and M9 carry the top's mesh, with vias down to the partitions'
  M5 straps.

Partition
~~~~~~~~~

A partition is about 57 x 310 um at 52% starting utilization, counted as
standard cells and macros over the core. The outline is set by cell area,
not by cell count. At ``REQ_DEPTH`` 4 the request queues alone are 11,160
scan flops of 0.36 um2 (SDFHx1, 1.35 x 0.27 um), about 4,070 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Area (um2)
     - Note
   * - core
     - 17,670
     - 57 x 310 um
   * - at 52%
     - 9,190
     - cells and macros
   * - four SRAMs
     - 2,810
     - 16.72 x 42 um each
   * - left for standard cells
     - 6,380
     -
   * - all flops, estimated
     - 4,790
     - about 13,150 scan flops
   * - other cells
     - 1,590
     - about 11,900 cells, an estimate

* Pins are on M4 on the west edge, grouped by port (port 0 to the north),
  then the credit returns, responses, ring and scan. M4 runs east to west
  with a 48 nm pitch, so the edge has 6,458 tracks for 1,684 pins, one pin
  per 3.8 tracks.
* The four SRAMs stand in one column on the east edge in orientation R0, so
  that their M4 pins, on the macro's west side, face the logic. Bank 0's two
  SRAMs are to the north and bank 1's to the south. They take 168 um of the
  height.
* The request queues lie beside the pins and each bank's pipeline beside its
  SRAMs.
* The partition routes on M1 to M5. Its grid runs M1 rails and M5 straps,
  which pass over the SRAMs and reach their M4 supply pins.


Budgets
-------

Area and flops
~~~~~~~~~~~~~~

The counts below are estimates from the RTL's registers and the
requirements' figures, to be corrected at the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Flops
     - Derivation
   * - request queues
     - 11,160
     - 2 banks x 9 ports x 4 entries x 155 bits
   * - bank pipelines and response queues
     - 1,720
     - S1, S2, last result, 4 response entries, per bank
   * - ring node, counters, credit pulses
     - 270
     -
   * - partition
     - 13,150
     - 25,000 cells with logic
   * - port registers and checks
     - 1,470
     - 9 x 163
   * - landing buffers
     - 4,320
     - 16 x 3 entries x 78 bits, and 36 pending and oldest bits per buffer
   * - response and error registers
     - 710
     - 9 x 79
   * - credits, slot table, ring node 0, counters
     - 1,000
     -
   * - slot table copies
     - 700
     - 9 x 78, each 64 copy bits and 14 flops of the last edge's handshakes
   * - top
     - 8,760
     - 17,000 cells estimated, 20,000 for the listed units before repeaters

In all, 8 x 25,000 + 17,000 = 217,000 cells and 32 SRAMs. Each step of
``REQ_DEPTH`` adds 2,790 flops and 18 clock gates to a partition.
``REQ_DEPTH`` is set at the first synthesis, between 2 and 8 (see `Credit
loops and queue sizes`_), to come nearest the partition's estimate, and the
top's estimate is corrected there.

Synthesized size
~~~~~~~~~~~~~~~~

The first synthesis at full size gave 27,368 cells for the partition at
``REQ_DEPTH`` 4. A scratch synthesis at depth 3 gave 21,926, so depth 4 is
nearer the estimate of 25,000 and was kept. The top's first synthesis gave
about 50,000 cells, almost all of it the response merge's select over 64
landing entries per port. Three-entry landing buffers with the landing
credit loop cut to three cycles brought it to 33,300. The table gives the
synthesis of RTL aadad7f (partition and top), with scan flops not yet swapped
in and the partitions as black boxes in the top's count.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - ``REQ_DEPTH``
   * - ``bank_pair``
     - 27,686
     - 13,232
     - 8,258
     - 4
   * - ``scratchpad`` (own cells)
     - 33,907
     - 7,814
     - 5,310
     - 4

Both figures lie over the estimates of 25,000 and 17,000, and under the
settings of 50,000 and 34,000 that sign-off's size check holds the
synthesized netlist to (at most 1.5 times). With eight partitions the block
holds about 255,000 synthesized cells and 32 SRAMs, against the estimate of
217,000.

The registered credit returns (RTL f80337c) brought the top to 35,234 cells,
8,548 flops and 5,554.7 um2, with the partition unchanged. The top's flops
came within 3% of the table above, but its logic is three times what the
estimate allowed: the response merge selects each port's response from the
48 landing entries, and the port stages check every request against a copy
of the slot table. We therefore take 35,000 cells as the top's estimate,
and 8 x 27,700 + 35,000 = 256,600 synthesized cells for the block. The last
edge's handshake flops, registered in each port stage since R-18, added 112
flops (35,433 cells and 8,660 flops). Correcting every bit of each port
stage's copy ahead of the select (R-19) added 1,700 cells with no flop
(37,133 cells and 5,745.1 um2), and the allocator's select trees (R-20)
took it to 37,176 cells and 5,752.5 um2.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Group
     - Pins
     - Derivation
   * - spine bits per port
     - 156
     - op 4, row 9, bank 1, byte enables 8, data 128, tag 6
   * - partition inputs
     - 1,470
     - 9 x 156 + 9 valids, 6 landing credits, 42 ring, 4 scan, scan enable,
       2 clocks, 2 resets
   * - partition outputs
     - 214
     - 2 x (1 + 4 + 64 + 6) responses, 18 credits, 42 ring, 4 scan
   * - top, per data port
     - 233
     - 160 in, 73 out
   * - top, west edge
     - 2,099
     - 9 ports, ``clk``, ``rst_n``
   * - top, east edge
     - 184
     - scheduler 16, ring 84, ring clock and reset 2, test 82

Timing
~~~~~~

Every stage is budgeted at SS, 0.63 V, 100 C, with 5% OCV and 35 ps setup
uncertainty. A scan flop at SS takes about 80 ps from clock to output and
30 ps of setup. With 20 ps of OCV on the unshared clock path, that leaves
about 946 ps of derated path per stage, or 900 ps before the 5% derate. The
SRAMs have a typical view only, so their 218 ps clock to output and 50 ps
setup carry a 10% derate (240 ps and 55 ps), and every figure that rests on
them is an estimate.

Wire is taken from the kit's layer RC (M6 11.9 ohm and 0.176 fF per um). We
estimate 650 um of repeated M6 and M7 wire at about 350 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 20 34 34 12

   * - Stage
     - Path
     - Budget (ps)
     - Total
   * - input
     - pin to port register, credit and slot selects for ready and the spine
       valids
     - input delay 445 (DMA 555, scheduler 500), buffer and select 180
     - 625
   * - spine, E0 to E1
     - port register to queue entry, up to 650 um
     - valid from a flop and one gate 30, wire 350, partition input and gate
       enable 130
     - 510
   * - grant, E1 to E2
     - queue heads to SRAM address
     - row compares 60, round robin 180, address select 80, SRAM setup 55
     - 375
   * - read, E2 to E3
     - SRAM to S2 base register
     - SRAM 240, select and wire 70
     - 310
   * - S2, E3 to E4
     - base or last result to write data and result
     - forward mux 40, add or compare 300, select and merge 100, write data
       path 50, SRAM setup 55
     - 545
   * - response, E4 to E5
     - bank output to landing entry, up to 650 um
     - partition output 50, wire 350, entry select 100
     - 500
   * - merge, E5 to E6
     - landing entries to port response register
     - round robin on registered bits 120, 48-way select 150, wire in the
       strip 200
     - 470
   * - output
     - response register or ready to pin
     - output delay 445 (DMA 555, scheduler 500), clock insertion and drive
       180
     - 625
   * - request credit, E2 to E3
     - ``req_credit`` to the port stage's return register
     - partition output 50, wire 400
     - 450
   * - credit count, E3 to E4
     - return register to the ready, send, spine valid and credit flops
     - count and select 150, wire in the port stage 50
     - 200
   * - landing credit
     - ``rsp_credit`` to the bank's send decision and counter
     - wire 400, send decision and add 80
     - 480
   * - handshake copy
     - scheduler pins to the last edge's handshake flops of every port stage,
       up to 650 um
     - input delay 500, handshake gate 30, wire 350
     - 880

Each total counts from the launching flop's output, or from the pin's
external delay, and must stay under about 900 ps. The DMA and scheduler ports
have 110 ps and 55 ps less room than the table's core figures. The S2 loop and the spine are the stages with the least
room once placed. The ring stages have 10 ns and 5 ns port budgets and are not
at risk, and shift mode at 5 ns is set by hold.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is limited to 3% per rail in all, and since the drops of the
two levels add, it is shared as 2.0% at the top (M8 and M9 mesh and its vias)
and 1.0% in a partition (M1 rails and M5 straps). Each SRAM counts 4 mW, so
a partition's SRAMs draw 16 mW and the block's 128 mW. The switching
activity comes from the testbench's workload run.


Model checking
--------------

The protocol of requests, credits, responses and slots, and the bank
pipeline, are model-checked in Murphi before the RTL at the smallest sizes
at which requests collide, as described in *Model checking of the protocol
and the bank pipeline*. The pipeline model runs the bank cycle by cycle with
its queue heads, forwarding results, write-back and response queue, and
checks data in grant order, deadlock and a bound on how long a round-robin
winner waits for a write-back. What the models leave out and what they found
is recorded there.


Verification
------------

The self-checking top-level testbench is written from *Scratchpad
interface* with its own reference model, and tests both levels. Its workload
run (uniform random loads and full-word stores on all nine ports) prints
``FIGURE accesses_per_cycle``, which must be at least 6, and a directed run
on idle banks prints ``FIGURE load_latency_cycles``, which must be at most 6.
The tests that cover each finding of the review are listed in *Scratchpad
design review*.
