Top clock structure after the third sign-off
============================================

The top's third whole sign-off (``scratchpad_signoff_3``) read 785.6 ps of
clock latency and 107.9 ps of skew at SS, and the top met setup within 9 ps
on global routes but lost 110 to 350 ps once the tree was in. We read the
worst paths of each class on that layout, with their launch and capture
clock paths, in a timing session of the routed database with the flow's
extraction at SS alone (func mode, ``scan_en`` held as sign-off holds it).
That session read -92.8 ps where sign-off read -106.3 ps.

Where the time goes
-------------------

.. list-table::
   :header-rows: 1

   * - Class, worst path
     - Common point (late / early)
     - Unshared clock, launch / capture
     - Derate on unshared clock
     - Skew against the path
     - Data path
     - Slack
   * - credit return, ``u_part_0/req_credit[8]`` to port 8 ``spine_valid_q``
     - ``clkbuf_2_0__f_clk``, 207.2 / 183.6 ps, pessimism removed 23.6 ps
     - 302 ps to the partition's clock pin plus the partition's own arc
       (clk to ``req_credit``, 531.9 ps) / 545 ps
     - about 68 ps
     - capture flop 70 ps ahead of the top registers' mean
     - 544 ps of repeaters over about 600 um, then 314 ps of counter logic
     - -92.8 ps
   * - response merge, ``priority_mask`` to ``rsp_data``
     - ``clkbuf_10_2__f_clk``, 601.7 / 532.2 ps, 69.3 ps removed
     - 250 / 198 ps
     - about 22 ps
     - 52 ps
     - 1,058 ps, of which about 400 ps in repair buffers
     - -64.4 ps
   * - address check, ``core_req_addr[85]`` to port 6 ``new_good_q``
     - none (the input delay counts from the port registers' mean, 845.3 ps)
     - whole capture branch, 755 ps early
     - about 40 ps
     - 90 ps early against the mean, of which the useful skew buffer took back 40 ps
     - 445 ps outside, 155 ps of input repeaters, 430 ps of check logic
     - -77.8 ps

Each clock branch of the top is deep: 14 to 16 buffer levels from the root,
so a path between the top and a partition pays about 5% of 800 ps twice.
Flat across both levels (``make clock-insertion`` on the same layout) the top
registers came at 837.3 ps on average and the partitions' registers at
836.4 ps, so the two levels are balanced on average and the loss is derate
and local skew, not an offset between the levels.

What we changed
---------------

- The credit return, whose wire crosses the die and then passes the counter
  logic, now ends at a register in the port stage (RTL change, review row
  R-17). The class left the worst paths in every trial below.
- The tree is built from LVT buffers. On the sign-off netlist (trial ``c2``)
  the top registers' latency on global routes fell from 954 to 788 ps, the
  partitions' clock pins needed no delay buffers (one or two each before),
  and the routed slack went from -92.8 to -74.5 ps (TNS -6,346 to -6,828),
  hold from +3.1 to +4.7 ps. Global routes read the LVT tree 25 ps worse
  (-204.7 against -169.6 ps before routed repair), so it was judged routed.
- The useful skew on the port stages' check flops now counts from the port
  registers' mean, as sign-off's limit does. On global routes a delayed flop
  comes out 33 to 40 ps earlier against that mean than once routed, so no
  check flop is clocked after the mean on global routes.

What we did not change
----------------------

- A shorter partition tree. The partition's registers come 347.5 ps after its
  clock pin (its SRAMs 414.7 ps), and the top balances its registers to them.
  A partition tree of 200 ps would take about 150 ps off every top branch,
  worth about 15 ps per path at 5% on both sides. It needs a new partition
  layout and sign-off, and was not tried.
- An own trunk with a later common point for the far partitions and the port
  stages. Not tried.
