Project checks
==============

Sign-off judges both levels of the scratchpad. The scripts in ``scripts/``
cover what it leaves out: the scan chains, unknown values after reset, flat
timing across the partitions, the clock arrival at the top's port registers,
the IR drop of both levels together and the channels between the partitions.
``make checks`` runs them all in order, and ``make signoff`` builds a fresh
clone of the committed tree to GDS at both levels, runs one whole sign-off per
level and then the checks. A missing input fails its check.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What is checked
     - Limit
   * - ``check-scan-bank_pair``, ``check-scan-scratchpad``
     - Each chain is traced in the stitched netlist from its scan input
       through the SI and QN pins and any buffers and inverters, at the top
       also through the partition's own chain. The netlist is then simulated
       in shift mode (``test_mode`` and ``scan_en`` at 1, ``clk`` at 5 ns) from
       an unknown state, with a random pattern on every chain.
     - every output becomes known exactly after the traced length, and every
       bit after it equals the bit sent, inverted where the chain inverts
   * - ``check-reset-bank_pair``, ``check-reset-scratchpad``
     - RTL and synthesized netlist, at the top with the partitions as their
       synthesized netlist, start unknown. Both resets fall with both clocks
       running and are held for 4 ``ring_clk`` cycles. Handshake inputs are
       held low and data inputs stay unknown.
     - every control output of the port tables in *Scratchpad interface* is
       0 or 1 from release on, and ready, valid and credit outputs also from
       the edge in reset after which the document defines them
   * - ``check-flat-timing``
     - Both levels' final netlists and parasitics from their sign-off runs,
       linked flat, with the top's func SDC. One session at SS with the slow
       extraction and one at FF with the fast one.
     - setup and hold WNS and TNS not negative
   * - ``check-port-skew``
     - Late clock arrival at every register that captures from or launches
       to a data port (core, DMA, scheduler, ring), in the same flat sessions,
       against the mean of its clock. Insertion delay is reported.
     - within 5% of the period or 30 ps of the mean, whichever is larger
   * - ``check-ir-drop``
     - Static IR drop of each rail from both levels' sign-off reports, added.
     - 3% per rail (shared as 2.0% top and 1.0% partition)
   * - ``check-channels``
     - Gap from each partition instance to its nearest neighbour to the east
       and to the north, from the top's DEF and the partition abstract that
       the top's layout read.
     - 12 um
   * - ``check-clock-slew``
     - Whether an SDC sets ``set_max_transition -clock_path``.
     - see below
   * - ``check-vt``
     - The Vt report of each level's final DEF.
     - no SLVT or SRAM-Vt instance

No SDC sets a clock-path slew limit, so there is no clock-path slew of our
own to measure, and sign-off's clock check is the only one on clock slew.
``check-clock-slew`` fails once an SDC sets such a limit, because the
measurement is not written yet.

The netlists simulate with the kit's cell models. The kit ships RVT models
only, so a run-time copy under ``build/checks/cells`` adds an LVT twin of
every cell, which differs in timing alone. The kit's clock gate model
simulates as it is.

Bad inputs
----------

``make test-project-checks`` builds a bad input for each check under
``build/checks/bad`` and expects its failure.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Check
     - Bad input
     - Seen
   * - scan shift
     - placed partition netlist with one scan flop's SE tied to 0
     - chain 0 never known, 64 of 64 bits wrong
   * - reset
     - ring node RTL without the reset of ``ring_out_valid``
     - 4 unknown samples, the first at 10 ns
   * - channels
     - top DEF with ``u_part_0`` moved 2 um east
     - 13.718 um between ``u_part_1`` and ``u_part_0``
   * - IR drop
     - reports with 2.2% and 1.0% on VDD
     - 3.2% on VDD
   * - port skew
     - top placed without its clock tree, partition routed
     - 583 ps from the mean at SS, limit 55.6 ps
   * - flat timing
     - the same, and a missing parasitics file
     - negative slack at SS, and the missing file named

Results
-------

Run by ``make signoff`` on a fresh clone of commit 0386661, after the
whole sign-off of each level (``runs/bank_pair_signoff_6.rst`` and
``runs/scratchpad_signoff_3.rst``), on those layouts and the parasitics of
those runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift, ``bank_pair``
     - 4 chains, each inverting, all bits correct
   * - scan shift, ``scratchpad``
     - 40 chains: the 32 partition chains, top chains of 1,175 to 1,181
       flops and the ring chain of 152 flops; all bits correct
   * - reset, ``bank_pair``
     - 4 control outputs defined, RTL and netlist
   * - reset, ``scratchpad``
     - 11 control outputs defined, RTL and netlist
   * - channels
     - 11.988 um between columns and 11.610 um between rows
   * - clock slew
     - no SDC sets a clock-path slew limit, so there is none to measure
   * - Vt
     - ``bank_pair``: 76,615 RVT and 13,239 LVT instances, no SLVT.
       ``scratchpad``: 405,300 RVT and 153,304 LVT, fillers included, no SLVT
   * - flat timing
     - fails: SS setup -101.4 ps (TNS -6.1 ns), hold +4.7 ps; FF setup
       +202.9 ps, hold -10.5 ps (TNS -0.22 ns). The run reports 349 drivers
       without parasitics, which were not looked into
   * - port skew
     - fails: worst -185.1 ps at SS (gen_port[0]'s clock gate) and -98.3 ps
       at FF (gen_port[8]'s); mean insertion 841.2 ps at SS and 468.0 ps at
       FF over 2,287 port registers. This check counts the port stages'
       clock gates, which sign-off's skew check leaves out
   * - IR drop
     - fails: the top's sign-off report has no drop figure

In an early reset run ``sched_alloc_slot`` was unknown for one cycle in
reset, after the second ``clk`` edge. The interface document says nothing of
the slot before the first offer, so it is checked from release only.
