scratchpad sign-off 10
======================

The top's tenth whole sign-off is of the layout of 3a7de68: both levels
laid out from synthesis in a fresh clone, the partition giving the layout
of 49e7fe2 (``bank_pair_signoff_11``) again, the top the routed layout of
49e7fe2 byte for byte, and the top's ECO stage of 3a7de68, which thins the
repeater chains and repairs setup on extracted wires
(``runs/scratchpad_eco_2.rst``, trial ``e11``). One ``signoff run
signoff/scratchpad.toml -j 8 --record`` in that clone, 1 h 45 min, with the
partition's sign-off folder of ``bank_pair_signoff_11`` copied beside it.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 48 s
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  bench        16 of 16 items passed, 514 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  crossings    13 of 13 items passed, 578 s
   PASS  placement    4 of 4 items passed, 579 s
   PASS  grid         7 of 7 items passed, 1564 s
   PASS  rtl          6 of 6 items passed, 1628 s
   PASS  electrical   13 of 13 items passed, 1633 s
   PASS  parasitics   3 of 3 items passed, 1640 s
   OPEN  slack        41 of 42 items passed, 1644 s
           fail setup/func/SS: -0.046876 ns (at least 0), sched_free_slot[0] to u_slot_allocator.offer_slot[4]$_DFFE_PP_/D; 93 of 29112 endpoints miss, by 1.606 ns in all
   PASS  corners      11 of 11 items passed, 1646 s
   PASS  macros       7 of 7 items passed, 1796 s
   PASS  gatesim      24 of 24 items passed, 1949 s
   PASS  lvs          7 of 7 items passed, 2148 s
   PASS  power        4 of 4 items passed, 2221 s
   PASS  mutants      2 of 2 items passed, 3581 s
   PASS  ir           2 of 2 items passed, 3582 s
   PASS  clocks       13 of 13 items passed, 5020 s
   PASS  exceptions   3 of 3 items passed, 5020 s
   PASS  constrained  19 of 19 items passed, 5020 s
   PASS  sdc          21 of 21 items passed, 5022 s
   PASS  routing      6 of 6 items passed, 5176 s
   PASS  drc          3 of 3 items passed, 6276 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail bank_pair: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scratchpad (not signed off): 27 passed; failed: levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS in func, the one open check of ``scratchpad_signoff_9``
(-114.54 ps on 308 ends, -8.82 ns), reads -46.88 ps on 93 ends (-1.61 ns),
worst the slot allocator's offer from ``sched_free_slot[0]``. Our timing of
the same database read -56.3 ps.

The levels check failed: the partition's flow, run again in the clone,
gives the DEF, netlist, parasitics and views of 49e7fe2 byte for byte, but
its GDS differs from the one that ``bank_pair_signoff_11`` judged in the
dates that the GDS writer stamps into it, so no partition run has judged
that file. The top's layout was not the one this run was meant to sign off
in the end either: the next run (``scratchpad_signoff_11``) is of the same
routed layout with the offer clocks of 4f357fe added in the ECO, merged with
the partition GDS that ``bank_pair_signoff_11`` judged. The figures that
this run wrote to its clone's ``runs/signoff.csv`` were not copied into the
repository's, since with the levels check failed its power figure
(69.6 mW) leaves out the partitions.

.. list-table:: Items, from the run's report
   :header-rows: 1

   * - Item
     - Result
   * - setup, func, SS / TT / FF
     - -46.88 ps (93 ends, -1.61 ns) / +109.8 ps / +196.6 ps
   * - output setup, func, SS
     - +32.7 ps, ``rst_n`` to ``dma_req_ready``
   * - hold, both modes, SS / TT / FF
     - +25.5 / +14.6 / +5.8 ps
   * - port register skew, func, SS
     - 49.3 ps against 55.55 ps, 0 of 2,353 port registers over
   * - clock-path slew
     - at most 55.5 ps
   * - slew and load, every mode and corner
     - 0 pins over; worst ``eco_slew160497/A`` 301.9 ps against 320 ps at SS
   * - IR drop, VDD / VSS
     - 1.299% / 1.238% against 2%
   * - mutants, coverage
     - 30 of 30 and 20 of 20; 100% lines and branches
   * - routing, LVS
     - 0 violations, 0 shorts, 0 opens of 115,404 signal nets
   * - placed cells
     - 111,711 without fill, decap and tap cells

The project's checks on this layout, in the same clone: scan shift (4 and
40 chains), reset, channels (11.610 um), clock slew and Vt pass. Flat
timing fails: setup -65.1 ps at SS (-1.92 ns, ``sched_free_slot[0]`` into
``offer_slot[4]``, which the top's own run reads at -46.88 ps, since the
flat session counts the input budget from the mean over every register) and
hold -18.9 ps at FF (-1.66 ns, ``core_req_addr[65]`` into port 5's
``spine_valid_q[7]``, an input path timed from the same reference); hold at
SS +25.5 ps and setup at FF +185.4 ps meet. The IR sum passes: 1.481% on VDD and 1.459% on VSS against 3%.
