Model checking
==============

We check two parts of the scratchpad protocol with small Murphi models before
the RTL is written. ``model/messages.m`` follows requests, credits, responses
and slot handshakes between the port stage, the banks and the response merge.
``model/pipeline.m`` follows one bank cycle by cycle through its arbiter and
its read-modify-write pipeline. ``make model`` generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16`` into ``build/model/`` and runs it on
4 threads with a 300 s limit. A run that finds an error, times out or cannot
start fails the target. CI does not run it.

Message model
-------------

The model holds two ports, two banks, two rows per bank and one slot. Row 1 of
each bank lies in the slot, so an access there is checked against the
allocation table. Each port has two tags in flight, which is enough for two
responses from one bank to meet at one port, and for responses from both banks
to meet at the same port.

The port stage is modelled edge by edge. On each edge the port register either
leaves (to its bank request queue when the credit of that (port, bank) pair is
not zero, or to the error register when that is free), a new request may be
taken when ``ready`` was set, and ``ready`` is then set from the state after
the edge. The op and slot check is made once, when the request is taken, and
travels with it. Request credits come back through a channel of their own.

A bank grant stands for the whole bank pipeline, which keeps grant order. The
response goes into the bank response queue and from there into the bank's
landing buffer on a landing credit. Each port takes its oldest entry in a
landing buffer, and its error register sends only when no landing buffer holds
an entry for that port. The allocator offers the lowest free slot, holds the
offer until the scheduler takes it, and accepts a free of an allocated slot on
any edge, also together with a handshake.

Every message that a unit does not expect stops the run with an error: a write
to a full request queue or landing buffer, a credit returned to a full counter,
a request taken while the port register is full, a bank receiving a request
that the top must answer, and a response for a tag that is not in flight.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Value
   * - Ports, banks, rows per bank, slots
     - 2, 2, 2, 1
   * - Tags in flight per port
     - 2
   * - Request queue depth (credits per pair)
     - 1
   * - Response queue depth
     - 1
   * - Landing buffer entries
     - 2
   * - Operations
     - load, add, unused op code

Properties:

- Every tag in flight is held in exactly one place, and nothing is held for a
  tag that is not in flight, so every accepted request gets exactly one
  response.
- The error flag of each response equals the check made at acceptance: an
  access to row 1 taken while the slot is free gets an error, and one taken
  while it is allocated does not.
- Responses from one bank to one port arrive in request order.
- No slot is offered while allocated, a free slot always has an offer, and an
  offer does not change until it is taken.
- No deadlock: while any request is in flight, some unit can move.

Pipeline model
--------------

The model holds one bank with three ports and two rows. Each port queue is
modelled by its head, which the environment may refill on any edge, including
the edge that pops it. This covers every queue depth and arrival pattern. The
response queue has ``RSP_DEPTH`` 4 entries, and its head leaves on an edge
chosen by the environment, which stands for the landing credit.

Each edge the arbiter decides from the registers before the edge, then S2
completes, S1 moves to S2, and the granted head enters S1. The model follows
these rules:

- A head is forwarded when S1 or S2 holds an S2 writer to its row. S2 writers
  are atomics and forwarded full-word stores.
- A head that is not forwarded needs the SRAM port on the grant edge. The port
  is busy on an edge where S2 writes back.
- A grant needs ``rsp_count + s1_valid + s2_valid < RSP_DEPTH``.
- When the winner needs the port and S2 writes back (DR-1), the winner's port
  is held. While it is held, the held port is the winner, no S2 writer is
  granted, and only forwarded loads may go ahead of it. The hold ends when the
  held port is granted.
- A full-word store that is not forwarded writes in S0. A forwarded one writes
  in its own S2.
- S2 takes the youngest same-row result of the last two S2 writers when
  forwarded, else the read register.

Words are two bits wide, atomics add one modulo 4 and stores write 2. The
model keeps a shadow memory that is updated in grant order, and each request
carries the old value that the shadow gave it at its grant.

Properties:

- Every load and atomic reads the old value that the shadow gave it, and each
  row of the SRAM equals the shadow whenever no write to that row is in
  flight.
- A full-word store written in S0 never overtakes an older write to its row.
- The SRAM port is used at most once per edge.
- A queue head waits at most 6 cycles in which the response queue has room,
  and a head that is the winner loses at most 2 cycles to write-back.
- A forwarded request always finds a result to take.

Only port 0's wait is counted. The round-robin order is symmetric under
rotation of the ports, so the other ports follow.

Results
-------

.. list-table:: Runs of ``make model`` (4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 5,875,488
     - 43,152,992
     - 112 s
     - no error
   * - pipeline
     - 19,762,395
     - 80,404,641
     - 97 s
     - no error

What the models leave out
-------------------------

The first message model, with data values, stores and two allocator slots,
did not finish in 10 minutes (over 180 million states), and a second cut with
stores and a separate landing credit channel did not finish in 5. We cut it as
follows, and the pipeline model covers the data path instead.

- Messages: no data values, so the message model does not check load data.
  Stores take the path of an add. The bank pipeline is one step, and any
  nonempty queue or landing buffer may win in place of the round-robin order
  (this allows more behaviour than the RTL). Landing credits return at once.
  The check reads the table at acceptance, which is the table that the
  registered copy holds under the specification's rule on which handshakes an
  access sees. Resets, the control ring and the cycle timing of the credit
  loop are not modelled.
- Pipeline: three ports, not nine, so the wait bound of 6 cycles holds for
  three ports only. Sub-word stores and compare-and-swap are not separate,
  since they take the path of an atomic (read or forward, write in S2). Stores
  write one value. The wait bound counts only cycles with room in the
  response queue.

Decisions the specification must state
--------------------------------------

- The DR-1 hold is a register. It names the held port, keeps it as the winner
  until it is granted, and blocks every S2 writer meanwhile. A hold worked out
  again each cycle from the round-robin pointer fails (see below).
- A forwarded load granted during a hold moves the round-robin pointer as any
  grant does.
- Every atomic writes back in S2, including a compare-and-swap that fails, so
  the port is busy by operation class alone. A sub-word store with ``be`` 0
  also writes back.
- Forwarding results are kept only for S2 writers. A full-word store written
  in S0 is not forwarded, and a read one cycle later returns its data.
- The response room check counts S1 and S2 as well as the queue.
- ``ready`` is set from the port register, the error register and the credit
  after the edge, so a request taken always finds the port register empty.
- The op and slot check is made once and is not repeated when the request
  leaves the port register.
- A free of a slot that is not allocated does nothing. A free and a handshake
  on one edge act on the table before the edge, and the next offer is the
  lowest slot that is free after both.
- The error register sends only when no landing buffer holds an entry for its
  port.

Counterexamples
---------------

Hold worked out each cycle
  The first pipeline model set the DR-1 block only in cycles where the
  current round-robin winner was held by write-back. The check on the
  winner's loss failed after 148,687,569 states (417 s). Edge 1 grants port
  0's add to row 1, edge 2 port 1's load of row 1 (forwarded). Port 1 then
  presents a load of row 0, which is the winner at edge 3 and loses to the
  add's write-back. Ports 0 and 2 now present adds to row 1. With the pointer
  at port 2, edge 4 grants port 2's add (SRAM read) and edge 5 port 0's add
  (forwarded). Both write back at edges 6 and 7, and port 1's load, the
  winner again, loses both: three cycles in all. The registered hold above
  fixes it.

  Bench test: in one bank, core 1 loads word X of row A, then loads a word of
  row B. One cycle after that load reaches the queue head, cores 0 and 2 each
  issue one add to word X, with core 2 ahead of core 1 in round-robin order.
  Assert that the row B load is granted no more than 2 cycles after it is
  first held by a write-back.

Seeded faults
-------------

Each check was seen to fail once on a copy of a model with one fault put in.
None of these copies is kept.

.. list-table:: Seeded faults
   :header-rows: 1

   * - Model
     - Fault
     - Failed check
     - States
   * - pipeline
     - DR-1 hold removed
     - winner held by write-back too long
     - 354,475
   * - pipeline
     - full-word store written in S0 counted as forwarding source (DR-2)
     - forwarded with no result to take
     - 46,382
   * - pipeline
     - wait limit set to 5
     - queue head waits too long
     - 4,179,959
   * - messages
     - port takes the youngest landing entry
     - responses out of order
     - 176,901
   * - messages
     - slot check made again when the request leaves the port register
     - request queue written while full
     - 2,640

The faults give these bench tests:

- DR-1 removed: core 1 adds to word X of row A, core 2 stores to word X on the
  next edge, and core 0 loads a word of row B while core 1 keeps adding to X.
  The row B load must be granted within 2 cycles of losing to a write-back.
- DR-2: core 0 stores a full word to X, and core 1 loads X so that it is
  granted on the next edge in the same bank. The load must return the stored
  value. Repeat at distances 2 and 3 and with an add in place of the load.
- Landing order: core 1 sends two loads to bank 0 while bank 0's landing
  buffer holds a response for core 0 ahead of them. Core 1 must see its two
  responses in request order.
- Slot check once: core 0 sends a load to slot 0 while the slot is free, and
  the scheduler takes slot 0 before the load leaves the port register. The
  load must get an error response and must not reach a bank. In the model
  this request turned good, went to the queue without a credit and overflowed
  it.
