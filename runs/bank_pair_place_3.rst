bank_pair placement on the winner-operand RTL
=============================================

RTL ce15ce6 takes the bank's operands and byte enables from the round-robin
winner. The same flow as place 2 then gave 27,229 cells and -14.8 ps, and
with the port budgets of *Partition budgets and outline* (place 4) 27,368
cells and -20.4 ps. Both are inside the 5% of the period (-56 ps) that
placement may miss by, with ideal clocks.

Worst paths
-----------

Every path within 60 ps of failing ends at an SRAM's ``wd_in``. Grouped by
start and end register (place 3, estimated parasitics):

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Slack (ps)
     - Levels
     - Paths
     - Start and end
   * - -14.8
     - 20
     - 38
     - ``u_bank_0.g_port[*].u_queue.read_select`` to ``u_bank_0.u_sram_1.u_macro/wd_in``
   * - -8.1
     - 19
     - 8
     - ``u_bank_0.g_port[*].u_queue.entry_valid`` to ``u_bank_0.u_sram_1.u_macro/wd_in``
   * - +3.4
     - 17
     - 36
     - ``u_bank_0.g_port[*].u_queue.read_select`` to ``u_bank_0.u_sram_0.u_macro/wd_in``
   * - +9.3
     - 16
     - 
     - ``u_bank_1.g_port[*].u_queue.read_select`` to ``u_bank_1.u_sram_*.u_macro/wd_in``
   * - +54.3
     - 22
     - 
     - queue heads to ``u_bank_1.s1_tag``, ``s1_row``, ``s1_valid``
   * - +98.4
     - 22
     - 
     - ``grant_count`` increment (ring status counter)
   * - +193.6
     - 7
     - 
     - ``req_valid[8]`` to ``u_bank_1.g_port[8].u_queue.write_select``
   * - +198.6
     - 19
     - 
     - ``u_bank_1.s2_young`` to ``u_bank_1.last_result`` (S2 loop)

The long path is the full-word store written in S0: the queue head's valid
(``read_select`` and ``entry_valid``), the round-robin arbiter, the winner
decode (fan-out 37), the nine-way select of the winner's data, then both
SRAMs' ``wd_in``. In the layout the select's
last gates sit among the queues and drive about 10 fF of wire east to the
SRAM column (one OA331x1 took 176 ps). The S2 atomic loop and the spine
inputs have 190 ps or more to spare.

Clock tree, routing and hold at FF were not run.

Place 5
-------

With the DC clock gates barred (see the clock tree record) the placement
reads -23.9 ps and -54.7 ps TNS. The arbiter's cone now shows in more ends,
all in one bank and all from the queue heads:

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Slack (ps)
     - Levels
     - Paths
     - Start and end
   * - -23.9
     - 16
     - 45
     - ``u_bank_1.g_port[*].u_queue.read_select`` to ``u_bank_1.u_sram_0.u_macro/wd_in``
   * - -14.7
     - 22
     - 1
     - ``u_bank_1.g_port[*].u_queue.read_select`` to ``u_bank_1.s1_valid``
   * - -11.4
     - 19
     - 6
     - ``u_bank_1.g_port[*].u_queue.read_select`` to ``u_bank_1.g_port[*].u_queue.entry_valid`` (pop)
   * - -1.6
     - 19
     - 45
     - ``u_bank_1.g_port[*].u_queue.read_select`` to ``u_bank_1.s1_data``
   * - +5.9
     - 21
     - 1
     - ``u_bank_1.s2_young`` to ``u_bank_1.u_sram_1.u_macro/wd_in`` (S2 write-back)

In the RTL these are one cone: each head's valid (``read_select`` and
``entry_valid``), the round-robin ``winner`` (``first_from`` over the nine
requests, two priority chains and a choice), the nine-way select of
``winner_data`` whose inputs are the queues' own four-way head selects, and
the ``port_busy`` choice into ``sram_wdata``, which drives both SRAMs. The
forwarding compares are already off this cone. The same one-hot winner also
loads S1 and pops the queue. Computing the request vector or the pointer's
mask a cycle ahead, or a one-hot head register per queue in place of the
four-way head select, would take levels out of every path in the table.
