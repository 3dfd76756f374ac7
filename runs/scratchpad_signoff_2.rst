scratchpad sign-off 2
=====================

The second whole sign-off of the top ran on commit b1b2e13, with ``--record``
and four jobs, from a clean clone beside the lock folder. Its layout is the
one that ``make scratchpad-final`` built from that commit's flow (place on
m12's scheme, slew repair at the clock stage, repair on the routed wires),
copied from the build cache with the partition's files of sign-off 5
(``runs/bank_pair_signoff_5.rst``). The detailed route of this layout has
no violation. The run took 2 hours 5 minutes, most of it in DRC, and ended in SIGNOFF FAIL.

::

   PASS  crossings    13 of 13 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  rtl          6 of 6 items passed, 1124 s
   PASS  bench        15 of 15 items passed, 1445 s
   PASS  coverage     3 of 3 items passed, 1661 s
   OPEN  power        0 of 1 items passed, 1830 s
   OPEN  ir           0 of 1 items passed, 1830 s
   FAIL  lvs          7 of 8 items passed, 2029 s
           fail pending/*: nothing fails under the pending row scratchpad:lvs: remove the row
   OPEN  electrical   6 of 13 items passed, 2168 s
           fail slew/func/SS: 219 pins over; worst u_part_0/req_data[916] 0.4414 ns (at most 0.3199)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   OPEN  slack        35 of 42 items passed, 2172 s
           fail setup/func/SS: -0.22604 ns, dma_req_addr[6] to gen_port[8].u_port_stage.new_good_q; 812 of 28600 endpoints miss
           fail hold/func/FF: -0.003058 ns, core_req_addr[75] to gen_port[5].u_port_stage.held_row[6]; 1 of 28586 endpoints miss
           fail hold/shift/TT: -0.025535 ns, part_scan_in[28] to u_part_7/scan_in[0]; 3 of 28600 endpoints miss
   PASS  gatesim      22 of 22 items passed, 2857 s
   FAIL  clocks       13 of 14 items passed, 4049 s
           fail pending/*: nothing fails under the pending row scratchpad:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 4257 s
           fail pending/*: nothing fails under the pending row scratchpad:routing: remove the row
   PASS  mutants      2 of 2 items passed, 5174 s
   OPEN  drc          3 of 5 items passed, 7510 s
           fail rule/M6.W.2: 864 of 'Max. vertical width of M6 : 640nm' at (45.28, 359.48) and 863 more
           fail rule/V7.M7.EN.1: 118 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (66.88, 347.90) and 117 more
           note: the deck ran on 578 of the die's 2888 windows
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row scratchpad:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scratchpad (not signed off): 21 passed; failed: routing, lvs, clocks, record;
     open: power, ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

What changed against sign-off 1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 1 (route trial e)
     - Sign-off 2
   * - routing
     - 461,533 router violations, 40 of 44 items fail
     - passes
   * - LVS
     - 1,969 shorts
     - passes
   * - DRC
     - 11 of 14 rules fail on 578 of 2,888 windows
     - 2 rules fail: M6.W.2 (864 markers) and V7.M7.EN.1 (118), on 578 of 2,888 windows
   * - clocks
     - port register skew 57.2 ps against 55.6 ps
     - passes
   * - setup, func, SS
     - -204.6 ps, 185 ends
     - -226.0 ps, 812 ends, -30.5 ns in all
   * - setup, func, TT
     - not listed
     - -20.1 ps, 2 ends
   * - output setup, func, SS
     - -119.7 ps (rst_n to sched_free_ready)
     - -64.2 ps (dma_rsp_error)
   * - hold
     - -18.7 ps in shift at SS, -15.7 ps in func at SS
     - -3.1 ps in func at FF (one end), -25.5 ps in shift at TT
   * - electrical
     - 108 slew, 1 load
     - 219 slew at SS, and rst_n without a port buffer
   * - power, IR
     - stopped on the locked SRAM power entry
     - the same

Routing, LVS, clocks and record pass, but the run lists them as FAIL,
because the pending list of b1b2e13 still held rows for them ("nothing
fails under the pending row ...: remove the row"). Those rows were taken
out after the run, and the run's 18 figures were committed to
``runs/signoff.csv``. A partial run of routing, LVS and clocks on the same
layout with the new list (``--only routing,lvs,clocks``) passed all three:
routing 6 of 6, LVS 7 of 7 and clocks 13 of 13 items, SIGNOFF PARTIAL.

Misses
------

- Setup. The worst ends are the port stages' address checks, from
  ``dma_req_addr`` and ``core_req_addr`` to ``new_good_q`` and
  ``held_error`` (-226.0 to -200 ps), then the partitions' credit returns into
  the port stages (``u_part_0`` outputs, -174.5 ps) and the spine's far bits.
- Slew. Of the 219 pins at SS nearly all are spine pins of the partitions in
  the far columns. The row nets are kept from buffering, so one BUFx12f
  drives four pins over about 300 um of M6. A trial with BUFx16f row
  repeaters (n1) routed worse (15 faults left, flow's setup -333.9 ps) and
  was not taken.
- DRC. M6.W.2 marks M6 shapes wider than 640 nm across their length, and
  V7.M7.EN.1 the M7 enclosure of V7 cuts. The first M6.W.2 marker, at
  (45.28, 359.48) um, is the centre of a crossing of an M5 strap
  (x = 2.08 + 10.8 x 4 um) and an M8 strap (y = 3.08 + 10.8 x 33 um), and
  the first V7.M7.EN.1 marker, at (66.88, 347.90) um, lies on an M5 strap
  column at the lower edge of an M8 strap. Both point at the core grid's
  stacks from M5 to M8, whose pads follow the 1.6 um M8 strap; the
  partition's macro grid holds its stacks to four rows of cuts and shows no
  such marker. The other markers were not looked at. Sign-off does not
  judge 339,304 more markers in 16 rules that stock blocks break too.
- Hold in shift mode: ``part_scan_in`` to the partitions' scan inputs, three
  ends at SS and TT and 62 at FF.
- ``rst_n`` reaches logic with no port buffer between (sign-off's
  ``port_buffers`` item). Its loads are the two reset synchronizers, whose
  flops are ``dont_touch``; which load it is was not looked up.

Project checks
--------------

``make checks`` on the same clone, after this run's parasitics were written:
scan shift of all 40 chains, the reset check at both levels, channels
(11.988 um) and the Vt report pass. Flat timing fails (SS setup -237.6 ps,
hold -19.0 ps; FF setup +104.8 ps, hold -14.2 ps), our own port-skew check
fails (-212.8 ps at the DMA port stage's clock gate at SS), and the IR sum
fails, since the top's report has no drop figure.

Other figures: 106,072 placed cells at the top (35,383 synthesized), 256,789
at both levels, 57.9% utilization, 2.80 m of wire, port register skew
47.6 ps (limit 55.6 ps), setup +91.3 ps at FF.
