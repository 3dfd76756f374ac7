Verification
============

The scratchpad is verified at its ports by one self-checking testbench
(``tb_scratchpad``) with its own reference model (``spm_ref_model``), both
written from *Scratchpad interface*. The bench drives the nine request
ports, the scheduler port and the control ring, and checks every response,
offer, ready and ring frame against the model. The sign-off of
``bank_pair`` runs the same bench with ``u_part_0`` as the design under
test, so coverage and mutants of the partition are judged through the top's
ports.

Runs
----

The bench has twelve runs. They take about 19 s together in Verilator on
this machine with other jobs running, against the 40 s that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Run
     - Contents
     - Time (s)
   * - ``test=ops``
     - every operation from every port, every byte-enable pattern, unused
       op codes and free slots
     - 0.2
   * - ``test=forward``
     - pairs of requests to one word at distances 1 to 3, chains at
       distance 1, an atomic then a full-word store in every bank
     - 0.1
   * - ``test=hot``
     - back-to-back atomics on one word, hot counters with loads to other
       rows, the held winner, loads passing it for every port in every bank
     - 1.1
   * - ``test=latency``
     - lone loads, meeting responses and stacked landing entries, the last
       credit of all 144 pairs of port and bank, error requests behind loads
     - 0.9
   * - ``test=workload``
     - uniform loads and full-word stores on all nine ports
     - 0.9
   * - ``test=slots``
     - offers, frees, visibility at the handshake edge, allocation while a
       failed access waits, resets with the scheduler taking offers
     - 0.4
   * - ``test=ring``
     - registers of every node, writes at gaps of 1 to 6 ring cycles, clears
       under traffic, frames during ``rst_n`` alone, reads streaming
       across fifteen ``rst_n`` pulses, and the snapshot age of every node
       while its counter moves in every cycle
     - 4.8
   * - ``test=resets``
     - each reset alone and both together in mid-traffic, a long
       ``ring_rst_n`` with the first read after it
     - 0.8
   * - ``test=crossing_resets``
     - each reset in each ring cycle of a CTRL write crossing
     - 4.7
   * - ``test=ring_reset_write``
     - a CTRL write (count_enable 0 and clear) to ``u_part_7`` that returns
       taken as ``ring_rst_n`` falls 2 to 8 ns before the node takes it, at
       four ``clk`` phases against that edge, then CTRL and both counters
       read back
     - 3.0
   * - ``test=random +seed=1``, ``+seed=2``
     - mixed random traffic with slot churn and bursts into one bank
     - 0.9 each

The runs print these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure
     - Value
     - Limit
   * - ``accesses_per_cycle`` (workload)
     - 8.09
     - at least 6
   * - ``load_latency_cycles`` (latency)
     - 6
     - at most 6
   * - ``held_load_cycles`` (hot)
     - 7
     - at most 8 (6, and 2 lost to write-back)
   * - ``hot_bank_load_cycles`` (hot)
     - 9
     - at most 10
   * - ``same_word_atomics_per_cycle`` (hot)
     - 1.00
     - one per cycle

``test=ring`` also prints the least snapshot age that it saw (41.1 ns,
against at least 20 ns, see below). It is not marked as a figure, so
sign-off does not record it.

The bench runs in the simulator as well as in Verilator, with the design
started from random two-state values as in sign-off's gate runs. All eleven
runs pass there on commit 165a449. Before commit 964c90a, ``test=ring``
failed there in the clear check of every bank, because the forked clears
read the loop's hop only after the loop had moved on. From unknown values the runs we tried
fail at the first ``clk`` edge on the port stages' copy assertions, whose
``disable iff`` then sees an unknown reset. Verilator's random start does
the same for some seeds (3, 4 and 7 of those we tried with
``+verilator+rand+reset+2``), while the start that sign-off uses passes.
``test=ring_reset_write`` was run in the simulator from its default start
only: it passes on commit e869771 and fails with the ring node of the
commit before the mend of the CTRL write's acknowledge, with 60 wrong reads
in its 20 cases.

Snapshot age
~~~~~~~~~~~~

The ``clk`` side of a ring node captures its snapshot when it raises the
status request, and the ring side copies it only after the request has
passed a two-flop synchronizer (*Scratchpad specification*, sections
"Clocks" and "Control ring"). A read therefore returns a count that the
node held at least two ring cycles (20 ns) before the read reached the
node. *Scratchpad interface*, section "Registers", bounds the age at 20
ring cycles the other way. The last part of ``test=ring`` checks both
bounds at every node.

* Core port p loads from bank 2p and the DMA port sends unused op codes,
  each as fast as its port takes them. Every BANK0_COUNT then moves in
  almost every cycle and ERROR_COUNT in about every third.
* The bench traces at every ``clk`` edge how many of the requests that each
  node counts have been accepted and answered. A count held at an instant
  lies between the number answered a cycle earlier and the number accepted
  by then.
* Thirty rounds read every node once, with rounds 19 ring cycles apart.
  The snapshot is refreshed every six ring cycles, so each node is read
  five times in each ring cycle after a copy.
* A frame sent at ring edge j reaches hop h at edge j + h (*Scratchpad
  interface*, section "Control ring").

The age printed is the least time from a read back to the acceptance of
the newest request that its count holds, which bounds that read's age from
above.

We ran the check on two copies of ``ring_node.sv`` with a fault put in,
each in every node. The first ran in Verilator and in the simulator with
the same outcome, the second in the simulator only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - ``test=ring``
   * - hold register loaded in every cycle (sign-off's mutant 106)
     - fails: 45 of 270 reads too young, five at each node, least age
       14.5 ns
   * - snapshot copied only once after each reset
     - fails: all 270 reads older than 20 ring cycles
   * - the RTL as it is
     - passes, least age 41.1 ns


Tests from the model check
--------------------------

Each counterexample and seeded fault of *Model checking* has a bench test.
Where we had a copy of the RTL with the fault put in, we ran the bench on
it. None of these copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Case
     - Test
     - Seen to fail on
   * - hold worked out each cycle
     - ``test=hot``, held winner: an add writes back on the edge at which a
       row B load would be granted, and two more adds to the word reach their
       heads a cycle later with the third port next in round-robin order.
       The load must answer within 8 cycles. We add the first add, which the
       counterexample's trace holds and without which nothing writes back.
     - the arbiter before the registered hold (pointer left in place while
       the winner is blocked): 11 cycles
   * - DR-1 removed
     - ``test=hot``, two hot ports and loads to other rows of the bank, bound
       10 cycles
     - the hold removed: 722 cycles
   * - DR-2
     - ``test=forward``, full-word store then load on the next port, and
       store then add on one port, at distances 1 to 3
     - not tried on a copy
   * - landing order
     - ``test=latency``, meeting trials in which two of core 1's entries wait
       in one landing buffer (7 of 12 trials)
     - a buffer that offers each port its youngest entry
   * - slot check once
     - ``test=slots``, a failed access waits in the port register behind a
       full error register while its slot is allocated, and must still get
       an error and reach no bank
     - a port stage that repeats the check when the request leaves (also
       caught by the allocation visibility test)


Coverage
--------

Both levels reach full line and branch coverage, and no exclusion is
needed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Lines
     - Branches
   * - ``scratchpad``
     - 100% (452 of 452)
     - 100% (142 of 142)
   * - ``bank_pair``
     - 100% (241 of 241)
     - 100% (88 of 88)


Mutants
-------

The bars are 26 of 30 over all modules and 14 of 20 in control logic, at
each level. We ran ``signoff run ... --only coverage,mutants`` at both
levels on the first bench, and again at the top after most of the new
tests, with the default draw. That rerun still showed three survivors in
single instances (tops 8, 27 and 108). We widened those tests and ran the
final bench on the sign-off's own mutant netlist of the top for each
survivor, which gives the last column. The partition was not run again
through sign-off, and its figures after are those of our copies of the RTL
with each survivor put in (see below).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``scratchpad``
     - 28 of 30
     - 30 of 30
     - 17 of 20
     - 18 of 20
   * - ``bank_pair``
     - 27 of 30
     - 29 of 30 (not rerun)
     - 19 of 20
     - 20 of 20 (not rerun)

Survivors
~~~~~~~~~

Every survivor of the first runs except partition 0 was put into a copy of
the RTL by hand, in every instance of its module, and the bench was run on
it, so each new test was seen to fail. The top's survivors were also run on
the sign-off's mutant netlist, in their own instance.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Fate
   * - top 8
     - the bypass select of bank 3 grants port 5 together with a lower
       forwarded load
     - caught by loads passing a held winner, once it ran for every first
       port (``test=hot``)
   * - top 27
     - port 4 treats its last credit for a bank as spent unless one returns
     - caught by the last credit test once it covered every bank
       (``test=latency``), the next request was taken 5 cycles late
   * - top 102
     - ``u_part_7`` never takes a CTRL write
     - caught by the clears and gap writes to every node (``test=ring``).
       The first bench never wrote to hop 8
   * - top 105
     - ``u_part_0`` reloads the status hold register while its handshake is
       in flight
     - caught by the snapshot age reads (``test=ring``), see "Latest draw"
   * - top 108
     - ``u_part_5`` never clears the ``clk`` side of its crossings
     - survives, see below
   * - partition 0
     - the OR decode of bank 0 also matches op code 14
     - not observable, see below
   * - partition 12
     - the CTRL write is applied in every cycle of the request, so a clear
       lasts as long as the request
     - caught by the clear under traffic (``test=ring``)
   * - partition 19
     - a row bit of the S1 forwarding compare of bank 1 is stuck at 1
     - caught by an atomic then a full-word store in every bank
       (``test=forward``)
   * - partition 95
     - the snapshot stays valid while its node is in reset
     - caught by reads of every node during ``rst_n`` and the first read
       after it (``test=ring``)

Two survivors of these runs remain. Top 105 was first taken as one that no
test could show, since a zero-delay copy still takes one whole value. That
value is younger than the synchronizer allows, though, and the snapshot age
reads now catch it.

* Top 108. The ``clk`` side then keeps its status request through a reset.
  A stale snapshot shows only when the reset catches the request high, and
  then for about four ring cycles after the node leaves reset. Reads that
  stream into every node across fifteen ``rst_n`` pulses and the first read
  after a long ``ring_rst_n`` catch it when it is put into every node (at
  hops 0 and 1). In ``u_part_5`` alone none of the fifteen pulses caught
  the request high. The control bar is met without it.
* Partition 0. The OR decode of bank 0 also matches op code 14. Op codes
  12 to 15 are answered by the top and never reach a partition
  (*Scratchpad interface*, section "Ports of the partition"), so no request
  ever meets the changed decode.


Latest draw
~~~~~~~~~~~

Sign-off's mutants of the top were run again on the RTL of commit dc86891,
with the default draw, once the snapshot age reads were in the bench
(commit 165a449). The run was ``signoff run signoff/scratchpad.toml -j 3
--only lock,design,bench,mutants --out build/so_mut``, and its lock, design
and bench checks passed too. Before is the draw recorded earlier on the same
RTL. An earlier run of the same command, on a version of the bench that
marked the least age as a figure, gave the same counts. So did the same
mutants run (lock aside) on this bench merged with the RTL of commit
74b87a4, which registers the credit returns in the port stages. All eleven
runs also pass in the simulator on that merge, and the hand-made copy with
mutant 106 in every node still fails 45 of 270 reads there.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Check
     - Before
     - After
     - Note
   * - Mutants, all
     - 30 of 30
     - 30 of 30
     -
   * - Mutants, control
     - 19 of 20
     - 20 of 20
     - 106 caught by ``test=ring``
   * - Coverage
     - 100% of lines and branches
     - 100% of lines (471 of 471) and branches (140 of 140)
     - run as ``--only lock,design,bench,coverage --out build/so_cov``

Mutant 106 is top 105 above: ``rtl/ring_node.sv:213``, the condition
``!status_req && !status_ack_clk`` of ``status_hold`` stuck at 1 in
``u_part_0``. The hold register then follows the status in every cycle. A
zero-delay copy still takes one whole value, but one taken in the ``clk``
cycle before the copy rather than when the request was raised, so a read
one ring cycle after a copy returns a count about 11 ns old. The snapshot
age reads need at least 20 ns and fail on it. Sign-off's run of the mutant
stops at its first miss:

.. code-block:: text

   cycle 41388: hop 1 shows 726 new counts at 45948.370 ns, only 721
   accepted 2 ring cycles before

Top 108 above (109 now) stays caught by ``test=ring``.

A torn snapshot, whose fields come from different cycles, is still not
shown by any test. It needs path delays across the crossing, which a
zero-delay simulation does not have, and is left to the crossings check.

What was not run
----------------

We ran the bench, coverage and mutants on the RTL only. Gate-level runs
(``gatesim``) of the bench with the snapshot age reads, and the whole
sign-off, were not run. The partition's sign-off was not run on the new
bench either.
