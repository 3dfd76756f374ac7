scratchpad sign-off 11
======================

The top's eleventh whole sign-off is of the layout of 4f357fe: both levels
laid out from synthesis in a fresh clone (the partition's DEF, netlist,
parasitics and views of 49e7fe2 byte for byte, the top's routed layout of
49e7fe2 byte for byte), the top's ECO stage of 4f357fe (trial ``e14`` of
``runs/scratchpad_eco_2.rst``: repeater chains thinned, the slot
allocator's offer flops clocked later, setup repaired on extracted wires,
then hold padding and spine slew splits), and the top merged with the
partition GDS that ``bank_pair_signoff_11`` judged, copied into the clone's
build, whose sign-off folder is also beside it. One ``signoff run
signoff/scratchpad.toml -j 8 --record`` in that clone at 77b0469 (code of
4f357fe), 1 h 44 min.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  structure    6 of 6 items passed, 80 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  bench        16 of 16 items passed, 526 s
   PASS  placement    4 of 4 items passed, 563 s
   PASS  crossings    13 of 13 items passed, 563 s
   PASS  coverage     3 of 3 items passed, 851 s
   PASS  rtl          6 of 6 items passed, 995 s
   PASS  grid         7 of 7 items passed, 1409 s
   PASS  macros       7 of 7 items passed, 1686 s
   PASS  parasitics   3 of 3 items passed, 1917 s
   PASS  electrical   13 of 13 items passed, 1917 s
   OPEN  slack        41 of 42 items passed, 1920 s
           fail setup/func/SS: -0.044373 ns (at least 0), gen_bank[13].u_landing_buffer.port_pending[0]$_SDFF_PP0_/QN to gen_merge[0].u_port_merge.rsp_data[51]$_DFF_P_/D; 99 of 29112 endpoints miss, by 1.43 ns in all
   PASS  corners      11 of 11 items passed, 1923 s
   PASS  gatesim      24 of 24 items passed, 1927 s
   PASS  lvs          7 of 7 items passed, 1955 s
   PASS  power        4 of 4 items passed, 2038 s
   PASS  ir           2 of 2 items passed, 3218 s
   PASS  mutants      2 of 2 items passed, 3909 s
   PASS  exceptions   3 of 3 items passed, 4879 s
   PASS  clocks       13 of 13 items passed, 4880 s
   PASS  constrained  19 of 19 items passed, 4880 s
   PASS  sdc          21 of 21 items passed, 4882 s
   PASS  routing      6 of 6 items passed, 4995 s
   PASS  drc          3 of 3 items passed, 6236 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scratchpad (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The one open check is setup at SS in func, on its pending row: -44.37 ps
on 99 ends (-1.43 ns), worst bank 13's landing buffer into port 0's
response register; ``scratchpad_signoff_10`` of the ECO of 3a7de68 read
-46.88 ps on 93 ends, ``scratchpad_signoff_9`` of the first layout of the
mend -114.54 ps on 308 ends, and ``scratchpad_signoff_7``, the last before
the mend, -58.37 ps on 36 ends. The levels check passes with the judged
partition GDS. ``runs/signoff.csv`` takes this run's 19 figures.

.. list-table:: Items, from the run's report
   :header-rows: 1

   * - Item
     - Result
   * - setup, func, SS / TT / FF
     - -44.37 ps (99 ends, -1.43 ns) / +111.7 ps / +199.2 ps
   * - output setup, func, SS
     - +32.7 ps, ``rst_n`` to ``dma_req_ready``
   * - hold, both modes, SS / TT / FF
     - +25.5 / +14.6 / +5.8 ps
   * - port register skew, func, SS / TT / FF
     - 49.0 / 39.8 / 37.2 ps against 55.55 ps, 0 of 2,353 port registers
       over
   * - clock-path slew
     - at most 55.5 ps
   * - slew and load, every mode and corner
     - 0 pins over; worst ``eco_slew161530/A`` 303.0 ps against 320 ps at SS
   * - IR drop, VDD / VSS
     - 1.299% / 1.238% against 2%
   * - power, TT, ``test=workload``
     - 388.1 mW, each partition counted with the power of its own run
   * - timed ends, exceptions, excepted ends, longest max delay
     - 59,732, 17, 584, 16.111 ns
   * - mutants, coverage
     - 30 of 30 and 20 of 20; 100% lines and branches
   * - routing, LVS
     - 0 violations, 0 shorts, 0 opens of 115,411 signal nets
   * - placed cells
     - 111,718 without fill, decap and tap cells

The project's checks on this layout, each target alone in the same clone:
scan shift (4 and 40 chains), reset, channels (11.610 um), clock slew and
Vt pass; the IR sum passes (1.481% on VDD and 1.459% on VSS against 3%).
Flat timing fails: setup -57.9 ps at SS (-1.82 ns, ``dma_req_addr[8]``
into port 8's ``new_good_q``, an input path whose budget the flat session
counts from the mean over every register) and hold -17.9 ps at FF
(-1.41 ns, ``core_req_addr[65]`` into port 5's ``spine_valid_q[7]``, an
input path timed from the same reference); hold at SS +25.5 ps and setup
at FF +186.3 ps meet. Before the mend the check read -63.1 ps on setup at
SS and -27.4 ps on hold at FF (``scratchpad_signoff_7``'s layouts).
