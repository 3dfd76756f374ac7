Scratchpad design review
========================

The architecture was reviewed before any design work by readers who had only
the requirements and the plan, and who reported faults that they could show
with a failing case. A second round went through the port stage, the ring
host and the scheduler port. Every finding was fixed in *Scratchpad
specification* and *Scratchpad interface*. The table keeps the failing case, its severity, the fix, and the test or run
that covers it. R-1 to R-12 are the first round and R-13 to R-15 the second. R-16 was found
later by the pipeline model. R-17 and R-18 are the reviews of the credit
return register and of the port stages' own handshake registers, which the
port stage gained after the RTL freeze, R-19 and R-20 the reviews of
the restructured slot selects, and R-21 the review of the ring node's CTRL
write acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Cores 0 and 1 add to one word of bank 3 every cycle. S2 writes back at
       every edge from the third grant on, so core 2's load of another row
       never gets the SRAM port, its queue fills and the block falls towards
       one access per cycle.
     - high
     - When the round-robin winner is held only by a write-back, the arbiter
       grants no S2 writer until the winner goes, so it waits at most two
       cycles.
     - ``test=hot``, a hot atomic counter with loads to other rows of the
       bank and a bound on their wait. The pipeline model's bound on a
       winner's wait.
   * - R-2
     - Core 0 stores a word (written in S0) and loads it one cycle later. The
       load took its old value from the S2 results, where the store left
       nothing, and returned a stale value. An atomic in its place would
       erase the store.
     - high
     - Forwarding covers only older S2 writers of the row. A store written
       in S0 is read back from the SRAM a cycle later.
     - ``test=forward``, store then load and store then atomic at distances
       1, 2 and 3. The pipeline model.
   * - R-3
     - Core 1 gets responses from banks 7 and 5 in one cycle, and core 2's
       conflict-free load from bank 5 lands behind core 1's entry and reaches
       its port at cycle 7. The same blocking caps saturation near 6.6
       accesses per cycle.
     - high
     - Each port takes its own oldest entry in each landing buffer, not only
       the head.
     - ``test=latency``, two responses meeting at one port and a third
       port's load behind them. The message model with two banks. The figure
       of ``test=workload``.
   * - R-4
     - Core 0's load lands at cycle 5 and its later unused op code enters the
       error register at 5. Round robin can send the error first and the load
       at 7.
     - high
     - The error register has the lowest fixed priority and sends only in a
       cycle with no landing response for its port.
     - ``test=latency``, an error request issued four cycles after a load.
   * - R-5
     - Ready was high whenever the port register was empty, reset included,
       so a store taken on the first reset edge was lost. The allocator
       offered slot 0 during reset, the scheduler took it, and slot 0 was
       handed out twice after reset.
     - high
     - The reset synchronizer's output falls with the pin and forces every
       ready, ``sched_alloc_valid`` and ``sched_free_ready`` low at once. Its
       flops stay off the chains.
     - ``test=resets``, valid held through assertion at every phase and an
       allocation attempted during reset. The four-state reset simulation.
   * - R-6
     - A node's crossing to ``clk`` is busy for at least three ring cycles
       and the ring cannot stall, so a second write one cycle later was
       dropped or tore the held value, and still returned looking complete.
       A write during ``rst_n`` alone was dropped the same way.
     - high
     - A taken bit in each frame, set only by a node whose crossing is idle
       and whose ``clk`` side is out of reset. The host resends a frame that
       returns without it.
     - ``test=ring``, back-to-back writes to one node, and
       ``test=crossing_resets``, a write during ``rst_n`` alone, each checked
       by reading back.
   * - R-7
     - Core 3's store to slot 12 is accepted while its credit is zero. The
       slot is freed, then the credit returns and the store became an error,
       or passed into the next message if the slot was handed out again.
     - medium
     - The op and slot checks are made once, at acceptance against the slot
       table of that cycle, and the result travels with the request. A handler has all responses
       to its slot accesses before the slot is freed.
     - ``test=slots``, a slot freed while an accepted access to it waits for
       credit.
   * - R-8
     - A credit returns four cycles after it is spent (three before the
       return register of R-17), so at ``REQ_DEPTH`` 2 one port reaches one
       bank in two cycles of four and at 3 in three of four, and one core's
       back-to-back atomics on one counter cannot run one per cycle.
     - medium
     - ``REQ_DEPTH`` is 4, the least depth at which one port reaches one
       bank every cycle, with the loop derived in the specification. Depths
       2 and 3 stay legal at the lower rate. Response queues have at least 4
       entries. The landing loop is three cycles, since the bank counts the
       freed-entry mask in the cycle it arrives, so landing buffers have at
       least 3.
     - ``test=hot``, one port's back-to-back atomics on one address measured
       at one per cycle at the chosen depth.
   * - R-9
     - At 53 x 264 um and 52%, 4,467 um2 was left for cells, while the
       request queues alone at depth 4 are 11,160 scan flops (4,068 um2) and
       all flops about 4,790 um2.
     - high
     - The partition is sized by cell area, about 57 x 310 um at depth 4,
       and the top from it.
     - The floorplan derivation in the specification, and the utilization
       check at the first placement.
   * - R-10
     - Each column has about 1,015 M7 tracks and each row's partitions need
       1,413 spine bits along it, 141% before the power via stacks.
     - high
     - Each row's pin band is fed by its own M6 run at the band's height, and
       the bits cross between the rows once.
     - The top's global route with no overflow, and its congestion map in
       the run record.
   * - R-11
     - A 270 x 545 um top, less four partitions and the channels, left 10 um
       for both strips, while the west strip needs about 1,500 vertical wires
       at its mid-height and about 20,000 cells.
     - high
     - West strip of at least 35 um and an outline of about 320 x 640 um. The
       top's cell estimate is corrected at the first synthesis.
     - The top's floorplan and global route, and the cell count of the first
       synthesis.
   * - R-12
     - A combinational ready through a 16-way credit select, with ``clk``
       entering on the east edge, arrives about 610 ps after the edge against
       521 ps for the DMA port.
     - high
     - Ready comes from a flop computed a cycle ahead, and ``clk`` enters on
       the west edge.
     - Placed timing of the port outputs at SS.
   * - R-13
     - A registered ready that ignores the error register. R1 and R2 access
       free slots and R3 follows, one per cycle, while landing responses keep
       leaving on the port. R1 waits in the error register, R2 waits in the
       port register, and R3 is taken on top of R2, which is lost.
     - high
     - Ready is low in every cycle in which the error register is full or
       will be full after the edge that starts it.
     - ``test=slots``, back-to-back accesses to free slots during a stream of
       responses to the same port, with one response checked per request.
   * - R-14
     - Values A, B and C are written to one register without waiting. B
       returns untaken, C is taken, and B resent overwrites C, which leaves
       an older control value in force.
     - medium
     - The host keeps at most one frame in flight per node and sends the
       next only after the previous one has returned taken.
     - ``test=ring``, whose host follows the rule, with back-to-back writes
       to one node and the last value read back.
   * - R-15
     - The offered slot could change while ``sched_alloc_valid`` waits for
       ready, for example when a lower slot is freed, so the scheduler could
       record a different slot from the one allocated.
     - medium
     - ``sched_alloc_slot`` is chosen when an offer starts and stays
       unchanged until the handshake or a reset. A lower slot freed meanwhile
       is considered for the next offer.
     - ``test=slots``, ``sched_alloc_ready`` held low while a lower slot is
       freed. Every run checks that an offer stays unchanged until its
       handshake.
   * - R-16
     - A winner blocked by the write-back was worked out again every cycle.
       Port 1's load of row 0 loses to a write-back, then adds to row 1 from
       ports 2 and 0 arrive ahead of it in round-robin order and are granted,
       and their write-backs block it twice more (three lost cycles).
     - medium
     - The blocked winner is held as the round-robin head until it is
       granted, so no later arrival can pass it with another write-back.
     - The pipeline model's bound on a winner's wait, and ``test=hot``, the
       model's sequence at the ports with a bound on the load's latency.
   * - R-17
     - The return register on ``req_credit`` makes the request credit loop
       four cycles, and the specification then limited ``REQ_DEPTH`` to 4
       to 8. Built at depths 2 and 3, the block passes the workload (8.10
       accesses per cycle at both), resets and random runs, and only one
       port's stream into one bank slows, to two and three requests in four
       cycles. Separately, a ``rst_n`` pulse that ``core_rst_n`` samples low
       at only two edges, with a credit pulse taken into the register at the
       first, fails ``returned_below_depth`` at the second, although the
       counter rightly ignores the pulse there.
     - medium, and low for the check
     - ``REQ_DEPTH`` is legal from 2 to 8, with the rate of one port
       into one bank given as ``REQ_DEPTH`` / 4 and the workload bars of 6
       and, at depth 2, 5 accesses per cycle. The check is left as it is,
       because that pulse is far shorter than the 40 ns minimum reset and no
       legal reset leaves a pulse in the register at release. The check
       would need the sampled reset in its antecedent instead of
       ``disable iff`` to pass it.
     - ``test=hot`` at one atomic per cycle from one port at depth 4,
       ``test=workload`` at 8.12, and ``test=resets``, whose six resets were
       each seen to put five to eight credit pulses into the return registers at
       their first edge, with the credit checks on. In the top's fourth and
       fifth sign-offs no credit path failed setup.
   * - R-18
     - The last edge's handshake registers move from the slot allocator into
       every port stage, which registers the allocator's allocation and free
       at each edge itself (``edge_alloc_valid``, ``edge_alloc_slot``,
       ``edge_free_valid``, ``edge_free_slot``). Each new flop has the same
       clock and data as the old one and neither has a reset, so no case
       behaves differently. A lockstep simulation of the old and new top,
       360,000 cycles a seed with about 240 resets of 2 to 5 cycles and of
       40 ns at any phase, same-edge allocations and frees, frees of the
       offered slot and of free slots, gave equal outputs and equal checks at
       every port. The specification still placed the registers in the
       allocator (section "Top units") and counted 14 of them (section "Area
       and flops"), and its timing budget had no stage for the new path from
       the scheduler pins on the east edge to the port stages in the west
       strip, about 650 um after a 500 ps input delay.
     - none for the function, low for the specification, medium for the
       path
     - Both sections are corrected, and the budget gains the handshake copy
       stage (880 ps). The change is called for by the top's worst path in
       ``scratchpad_signoff_5``, ``dma_req_addr[8]`` into port 8's
       ``new_good_q``, whose check gates were pulled between the port's pins
       and the allocator's registers.
     - The lockstep simulation, four seeds (three from random flop states)
       with the copy checks on, which is not kept in the project. Sign-off's
       bench (15 of 15 items, 8.12 accesses per cycle, load latency 6),
       coverage and mutants (30 of 30, 20 of 20) on the changed RTL. The new
       path's timing is in the top's run records.
   * - R-19
     - The port stages' slot check and the allocator's next offer are
       restructured for the SS input paths ``core_req_addr`` and
       ``dma_req_addr`` into ``new_good_q`` and ``held_error`` and
       ``sched_free_slot`` into ``offer_slot``. Each port stage corrects all
       64 bits of its copy from its own handshake flops (``copy_corrected``),
       and the address selects one bit through one-hot decoded fields and two
       AND-OR levels on kept nets. The allocator selects ``lower_if_freed``
       the same way. The registers are unchanged and no case behaves
       differently, reset, a free of the offered slot and an allocation and
       free of one slot at one edge included. In four states the select is
       unknown only where the address is, and the old indexed select read an
       unknown slot number as 0. The specification still placed the two 6-bit
       slot compares on the input path, and the correction adds about 170
       cells to each port stage.
     - none for the function, low for the specification
     - The sentence on the input path (section "Pipeline and load
       latency"), the copy comment in the port stage and the top's cell count
       (section "Synthesized size") are corrected. The change is called for by the paths of the
       routed trial ``t20`` of the flow after ``scratchpad_signoff_6``: port
       8's check at -112.7 ps, the core ports' at -85.8 ps and the offer at
       -85.8 ps, each a select that synthesis had built as a chain with the
       late input at its head.
     - Equivalence of the old and new ``port_stage`` and ``slot_allocator``
       over matched registers (equiv_simple) and, after synthesis, register
       by register and against each RTL, with a swapped decode line seen to
       fail in each tool. This check is not kept in the project. Sign-off's
       bench (15 of 15 items, 8.12 accesses per cycle, load latency 6) with
       the copy checks on, coverage (3 of 3) and mutants (30 of 30, 20 of 20)
       on the changed RTL. The four-state reset check. The paths' timing is
       in the top's run records.
   * - R-20
     - The allocator's select of ``lower_if_freed`` is split into kept
       AND-OR trees of two terms and then four (``freed_pair``,
       ``group_pair``) for the SS path ``sched_free_slot`` into
       ``offer_slot``, which synthesis had built as a chain of four gates.
       The change only regroups the OR of each select, and the registers
       are unchanged. No case behaves differently, reset, an unknown slot
       number, a free of the offered slot and an allocation and free of one
       slot at one edge included. In a synthesis of the allocator alone the
       register path through ``lower_if_freed`` into ``offer_slot`` lost
       about 23 ps, since synthesis folds that logic into the new trees.
     - none for the function, low for the register path
     - The top's cell count (section "Synthesized size") is corrected. The
       routed trial of R-19's RTL (``t22``) read the offer at -70.6 ps and
       that of this change (``t24``) at -51.2 ps, so the path stays open.
       The register path is read in the top's runs and did not miss in
       either.
     - Equivalence of the old and new ``slot_allocator`` over matched
       registers (equiv_simple, equiv_induct), as a miter in two and four
       states, and after synthesis against the old RTL and register by
       register, with swapped decode lines seen to fail in each tool. This
       check is not kept in the project. Sign-off's bench (15 of 15 items,
       8.12 accesses per cycle, load latency 6), coverage (3 of 3) and
       mutants (30 of 30, 20 of 20) on the changed RTL. The four-state
       reset check.
   * - R-21
     - The top registers the ring reset synchronizer's output into
       ``ring_core_rst_n``, so at the first ``ring_clk`` edge after
       ``ring_rst_n`` falls every node still samples it high. An addressed
       node can take a CTRL write there, and the ring side clear drops
       ``write_req`` at the next edge. The ``clk`` side applied a write only
       while ``write_req_clk`` and ``ring_rst_n_clk`` were both high. Both
       change at the same ``clk`` edge through equal synchronizers, so the
       write was lost, though ``u_part_7``, which drives ``ring_out``,
       returned its frame taken and the host did not send it again.
     - medium
     - The ``clk`` side applies a write at the rising edge of the
       synchronized request alone, and only ``rst_n`` clears the
       acknowledge. The request is high for a whole ring cycle, which the
       ``clk`` side sees at the specified clocks, and the held data can
       change only at a take two ring edges later. The ring side still takes
       no write while its view of ``rst_n`` is low, so the 40 ns minimum
       resets stand (about 8 ns to spare after ``rst_n``). Sections "Resets"
       and "Control ring" of the specification are corrected. A reset of
       ``rst_n`` while ``ring_clk`` is stopped, which the specification does
       not allow, can apply a held write again after the reset, before and
       after the change.
     - ``test=ring_reset_write``, which fails on the RTL before the change
       in all 20 of its cases. A bounded check of ``ring_node`` with the
       top's reset synchronizers and copies, from a random state, with
       ``clk`` and ``ring_clk`` at 1.111 and 10 ns at any phase and first
       stages that may miss a change, resets of 40 ns alone and together,
       and a write at every ring edge: no write applied untaken, twice or
       with another frame's data, and every taken write in force within
       five ``clk`` cycles unless ``rst_n`` comes first, to 222 ns. With
       ``ring_clk`` also free to stop it passed to 108 ns. The old RTL fails
       it at 76 ns on this case. No unbounded proof was found, and the
       status path was not model-checked. This check is not kept in the
       project. Sign-off's bench (16 of 16 items) and coverage (3 of 3) on
       the changed RTL, and the partition's sign-off 11 with the test in its
       bench and gate-level runs (24 of 24).
