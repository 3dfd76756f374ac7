Top placement on the partition abstract
=======================================

The top was synthesized with the partitions as black boxes (50,341 cells,
8,754 registers, 6,939 um2, -49.5 ps by the synthesis estimate), placed on
the abstract and slow timing view of the placed partition, repaired and
legalized. Figures are at SS with 5% derates and 35 ps uncertainty, ideal
clocks and placement parasitics. They rest on a timing view of an unrouted
partition with no clock tree, so they are estimates. The top RTL was not
yet committed when these runs were made.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Cell area (um2)
   * - place 1
     - -1020.5
     - -724.9
     - 123,168
     - 16,608
   * - place 2 (west strip region)
     - -4359.5
     - -6856.1
     -
     - 27,977
   * - place 3
     - -778.4
     - -208.8
     - 118,120
     - 15,828
   * - global route of place 3
     - -748.2
     - -425.9
     - 118,120
     - 15,828

Place 1
-------

Three groups of paths failed:

- ``scan_in[7]`` to the ring node's registers, -895 ps. The top's last chain
  holds the ring registers alone, but its ports were timed on ``clk``, so a
  scan input reached a ``ring_clk`` register. Its ports now go with
  ``ring_clk`` in func.
- ``rst_n`` through the synchronizer's clear to ``core_req_ready[1]``,
  -423 ps. The placer had put ``u_rst_sync`` in the east strip, 308 um from
  its pin, so the assertion crossed the die twice.
- Landing buffer to port merge, -602 ps (``gen_bank[2]`` entry port to
  ``gen_merge[4]`` response tag, 45 levels, about 700 ps of repeaters), and
  the spine valid, -517 ps (``gen_port[0]`` held op to ``u_part_4/req_valid[0]``).

Place 2
-------

To shorten the merge paths we held the port stages, landing buffers and
merges in an inclusive region over the west strip and first channel. Only
their flops carry those names after flattening, so the region held 8,395
flops and let their logic go elsewhere. Global placement ended at an overflow
of 0.65, legalization moved cells 41 um on average and up to 481 um, and
repair then doubled the cell area. The region was dropped.

Place 3
-------

``u_rst_sync`` is now held in a 10 um box beside ``rst_n``, and the ring
chain's ports are timed on ``ring_clk``. The worst groups are now:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Cause
   * - -778
     - ``core_rst_n`` to ``u_part_5/rst_n`` on ``ring_clk``
     - the partition's view checks ``rst_n`` against ``ring_clk``; bounded in the SDC after this run
   * - -497
     - ``gen_port[0].u_port_stage.held_op[2]`` to ``u_part_6/req_valid``
     - op and slot check, credit select and decode after the port register, then about 500 um of wire
   * - -319
     - ``rst_n`` to ``dma_req_ready``
     - 500 ps of repeater tree from the synchronizer along the west edge, then 200 ps from the gating AND to the pin
   * - about -700 (global route)
     - ``gen_bank[15]`` landing buffer to ``gen_merge[0]`` response tag
     - oldest-entry select over 16 buffers of 4 entries and a round robin, in one cycle across the strip
   * - -700 (global route)
     - ``gen_port[1].u_port_stage.held_slot[2]`` to its ``ready_q``
     - slot table lookup and credit select in the cycle ahead of ``ready``
   * - -357 (place 1)
     - landing buffer ``entry_valid`` to another bank's ``rsp_credit``
     - freed entries counted across all nine merges, through a full adder

Repair took the target to be out of reach and stopped early,
after inserting about 11,000 buffers, so the cell count is more than twice
the synthesized netlist and over three times the specification's 34,000.

Global route
------------

The route overflows (109,028 gcell edges short, 14% of the die over
capacity). The tightest spot, at 512%, is the row channel over the first
column (47.9, 322.6), where spine and response repeater chains run
horizontally on M2 to M5 beside the partitions. At the west strip's
mid-height 3,476 nets cross on 3,010 vertical tracks of M3, M5 and M7.

Early sign-off
--------------

The early run on the place 3 DEF, with ``constraints/scratchpad.sdc`` in
func and shift and the partition's abstract and views as its macro, passed
lock, placement (taps), constrained, exceptions and sdc (SIGNOFF PARTIAL).
The sdc check passes only once the configuration lists a driver
(``BUFx4_ASAP7_75t_R``) and a 5 fF load for every port, the test ports'
budgets in func (0.444 ns, 4 ns for the ring chain) and every port's
budget in shift (2 ns), none of which the limits give. The run used a
configuration outside the repository, since ``signoff/scratchpad.toml`` does
not exist yet.

Not checked
-----------

- No clock tree, hold repair, detailed route or DRC.
- Timing is on the partition's placed, unrouted view.
- The ring node crossings and reset bounds were read in the early sign-off
  run, not against a routed layout.
