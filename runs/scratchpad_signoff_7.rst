scratchpad sign-off 7
=====================

The top's seventh whole sign-off is its part of ``make signoff`` on commit
cc03eb3: a fresh clone in the build folder, both levels rebuilt from
synthesis to GDS and views, the partition signed off first
(``bank_pair_signoff_10``, SIGNOFF PASS), then one whole ``signoff run`` of
the top with four jobs and ``--record``. Against the sixth sign-off
(9b1d4ad) it has the clock stage's removal of short buffer chains on failing
paths (1d049a9), the decoded slot selects with the copy corrected in every
bit (RTL 74363f9, review row R-19) and the slot table copies locked at the
middle of each port's address pins (cc03eb3). The rebuilt layout gave the
flow figures of trial ``t23`` to the picosecond (routed func SS setup
-60.8 ps, func FF hold +7.8 ps).

::

   PASS  electrical   13 of 13 items passed, 1849 s
   OPEN  slack        41 of 42 items passed, 1852 s
           fail setup/func/SS: -0.058369 ns (at least 0), dma_req_addr[6] to gen_port[8].u_port_stage.new_good_q$_SDFF_PP1_/D; 36 of 29112 endpoints miss, by 0.6143 ns in all
   PASS  power        4 of 4 items passed, 2127 s
   PASS  ir           2 of 2 items passed, 3013 s
   PASS  clocks       13 of 13 items passed, 3415 s
   PASS  routing      6 of 6 items passed, 4144 s
   PASS  mutants      2 of 2 items passed, 4690 s
   PASS  drc          3 of 3 items passed, 7104 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scratchpad (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 6 (9b1d4ad)
     - Sign-off 7 (cc03eb3)
   * - setup at SS, func
     - -115.55 ps, 174 of 29,112 ends, -4.85 ns
     - -58.37 ps, 36 of 29,112 ends, -0.61 ns
   * - worst end at SS
     - port 8's ``held_data[114]`` into ``u_part_0/req_data[1138]``
     - port 8's address check, ``dma_req_addr[6]`` into ``new_good_q``
   * - output setup at SS
     - +26.5 ps
     - +15.5 ps (``rst_n`` into ``dma_req_ready``)
   * - setup at TT / FF, func
     - +56.7 / +144.0 ps
     - +98.0 / +186.8 ps
   * - hold, worst
     - +4.2 ps
     - +4.0 ps (func FF)
   * - IR drop, VDD / VSS
     - 1.201% / 1.163%
     - 1.219% / 1.049% (8.53 mV at ``clkbuf_13_2__f_clk``, 7.34 mV at
       ``spine_row_993994``, both in the west strip)
   * - port register skew, clock latency / skew
     - 53.7 ps, 677.3 / 97.9 ps
     - 39.8 ps (limit 55.55 ps), 687.1 / 69.6 ps
   * - power
     - 381.3 mW
     - 380.9 mW
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - synthesized / placed cells
     - 35,425 / 102,449
     - 37,125 / 108,428

The only open check is slack at SS in func, on its pending row. Our timing
of the same layout (trial ``t23`` in ``runs/scratchpad_route_7.rst``, which
the rebuilt layout repeats) reads port 8's address check worst at -60.8 ps,
then the allocator's ``slot_table`` into a far port's copy (-47.2 ps), the
partitions' credit returns (-47.0 ps) and port 8's handshake flops into its
check (-36.9 ps). The run took 1 hour 58 minutes, DRC most of it (7,104 s).

The RTL and flow moved on after this sign-off: R-20's allocator select trees
(0b393db) and the ECO stage's removal of stacked buffers on failing paths
(f535716). The top flow of f535716 from a clean clone read -35.2 ps by our
timing at its routed ECO stage (trial ``t28e``), and has not been through
sign-off.
