scratchpad sign-off 3
=====================

The top's third whole sign-off is its part of ``make signoff`` on commit
0386661: a fresh clone of that commit in the build folder was built from
synthesis to the merged GDS by the make targets (partition about 3 minutes,
top about 18, at four threads), the partition was signed off first
(``bank_pair_signoff_6``, SIGNOFF PASS), and the top then had one whole
``signoff run`` with four jobs, without ``--record``, from 19:06 to 20:58.
It ended in SIGNOFF FAIL. The layout is trial s6 of
``runs/scratchpad_route_4.rst`` rebuilt: the flow's routed figures were the
same (setup -92.8 ps, hold +3.1 ps at SS on its own extraction).

::

   PASS  equiv        6 of 6 items passed, 268 s
   PASS  crossings    13 of 13 items passed, 626 s
   PASS  bench        15 of 15 items passed, 1166 s
   OPEN  power        0 of 1 items passed, 1857 s
   OPEN  ir           0 of 1 items passed, 1857 s
   PASS  lvs          7 of 7 items passed, 2008 s
   OPEN  electrical   7 of 13 items passed, 2072 s
           fail slew/func/SS: 94 pins over; worst u_part_0/req_row[76] 0.4215 ns (at most 0.3198)
   OPEN  slack        36 of 42 items passed, 2074 s
           fail output_setup/func/SS: -0.015667 ns (at least 0), rst_n to dma_req_ready; 2 of 748 endpoints miss
           fail setup/func/SS: -0.10633 ns (at least 0), u_part_0/req_credit[8] to
                gen_port[8].u_port_stage.spine_valid_q[7]$_SDFF_PP0_/D; 160 of 28600 endpoints miss, by 6.006 ns in all
           fail hold/func/FF: -0.004686 ns (at least 0), core_req_data[43] to
                gen_port[0].u_port_stage.held_data[43]$_DFF_P_/D; 17 of 28594 endpoints miss
           fail hold/shift/FF: -0.024448 ns (at least 0), u_ring_node.status_req$_DFFE_PP_/QN to
                u_ring_node.u_status_req_sync.stage1$_DFF_P_/D; 113 of 28600 endpoints miss
   PASS  gatesim      22 of 22 items passed, 2322 s
   FAIL  clocks       12 of 13 items passed, 3874 s
           fail port_skew/func/SS/clk: 0.067427 ns (at most 0.05555),
                gen_port[5].u_port_stage.held_error$_DFF_P_/CLK at 0.8526, mean 0.7852; 4 of 2287 port registers over
   PASS  sdc          21 of 21 items passed, 3875 s
   PASS  routing      6 of 6 items passed, 3941 s
   PASS  mutants      2 of 2 items passed, 4646 s
   FAIL  drc          3 of 4 items passed, 6719 s
           fail pending/*: nothing fails under the pending row scratchpad:drc: remove the row
   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 584, recorded as 600 (within 0.02)
           fail setup_slack_ns: -0.10633, recorded as -0.22604 (within 0.0222)
   SIGNOFF FAIL scratchpad (not signed off): 22 passed; failed: drc, clocks, record;
           open: power, ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

What changed against sign-off 2
-------------------------------

- DRC passes: no judged marker on the 578 windows drawn. The core grid's
  M5 to M8 stacks, now four rows of cuts, were the cause of the M6.W.2 and
  V7.M7.EN.1 markers. The check failed only for the pending row, now taken
  out.
- Setup at SS went from -226.0 ps (812 ends) to -106.3 ps (160 ends), and
  TT (+108.4 ps) and FF (+198.2 ps) meet. The port stages' address checks
  no longer lead; the worst ends are the partitions' credit returns into
  the port stages' spine valids. The reset port buffer put ``rst_n`` to
  ``dma_req_ready`` 15.7 ps over its bound (``sched_alloc_valid`` had
  12.7 ps to spare before).
- Slew: 94 pins over at SS (219 before), all spine pins of the far
  partitions; ``rst_n`` now meets its own buffer, and the port buffer item
  passes.
- Hold: the partitions' scan inputs meet in shift (their first chain's
  inputs now go with ``ring_clk`` in func, so the flow repairs them). Shift
  hold still misses by up to 24.4 ps at the ring node's synchronizer first
  stages and snapshot flops, which take clk data and are timed only in
  shift; func hold at FF misses by 4.7 ps on 17 port inputs of port 0.
- Clocks: a new miss. The delay buffers on the port stages' check flops
  are capped 40 ps after the mean of all the top's registers, while the
  limit counts from the mean of the port registers: four flops end up to
  67.4 ps from it.
- Record: setup slack and the excepted ends moved past the record's
  tolerance. A partial run of slack and constrained with ``--record`` on
  the same layout (36 minutes, slack open with the same figures,
  constrained 19 of 19) renewed setup and hold slack in
  ``runs/signoff.csv``; the excepted ends (584 against 600) are written by
  a check that was not in that run and stay to be renewed, so the next
  whole run's record fails on them unless it records.
- Lock reads not applicable: a clone under the build folder has no locked
  copy beside it. The landing test compares the lock.

Figures (sign-off's report): placed cells 104,528 (35,383 synthesized),
256,789 at both levels; cell area 14,014 um2; utilization 57.8%; 0 router
violations; clock latency 785.6 ps and skew 107.9 ps at SS; port register
skew 67.4 ps.

The project's checks that ``make signoff`` ran next on the same clone:
scan shift through 4 and 40 chains, reset from unknown at both levels,
channels (11.988 um at most), clock slew (no SDC limit) and the Vt report
pass; flat timing fails (SS setup -101.4 ps, hold +4.7 ps; FF setup
+202.9 ps, hold -10.5 ps), our own port skew check fails (-185.1 ps at SS
at gen_port[0]'s clock gate, -98.3 ps at FF), and the IR sum fails for want
of a top figure. ``make signoff`` therefore exits with an error, as it
should.
