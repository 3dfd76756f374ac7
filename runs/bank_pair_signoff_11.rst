bank_pair sign-off 11
=====================

The eleventh whole sign-off is the first on the ring node's CTRL write
acknowledge (RTL 5becc0d, review row R-21) and on the first scan chain
headed by the ring node (0815af9). Both levels were built from synthesis to
GDS and views in a fresh clone in the build folder, at commit 49e7fe2; the
clone was then brought forward to e869771, which adds the bench test
``test=ring_reset_write`` to both levels' bench lists and changes
documents, so ``make signoff-levels`` rebuilt nothing. The partition's run
is that target's ``signoff run signoff/bank_pair.toml -j 4 --record``,
beside top trials on the same machine. It took 2 hours 41 minutes (51
minutes for sign-off 10 on another machine), most of it in gate-level
simulation and timing audits, and ended in SIGNOFF PASS. With
``--record`` the record check writes the run's figures to the record
instead of comparing them. The lock check reads not applicable in a clone
under the build folder, and the landing test compares the locked limits.

::

   PASS  slack        36 of 36 items passed, 2744 s
   PASS  power        4 of 4 items passed, 5061 s
   PASS  bench        16 of 16 items passed, 5830 s
   PASS  ir           2 of 2 items passed, 6398 s
   PASS  clocks       13 of 13 items passed, 6929 s
   PASS  drc          3 of 3 items passed, 7998 s
   PASS  gatesim      24 of 24 items passed, 9620 s
   PASS  mutants      2 of 2 items passed, 9641 s
   SIGNOFF PASS bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 10 (cc03eb3)
     - Sign-off 11 (e869771)
   * - setup, worst (SS func)
     - +37.3 ps
     - +42.7 ps (``s2_young`` into an SRAM's ``wd_in[49]``)
   * - hold, worst
     - +3.9 ps
     - +7.0 ps (func FF, ``req_data[650]`` into a queue entry)
   * - power
     - 40.33 mW
     - 39.81 mW
   * - IR drop, VDD / VSS
     - 0.230% / 0.262%
     - 0.182% / 0.221%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20 (85% and 70% asked)
   * - gate-level runs
     - 22 of 22
     - 24 of 24, ``test=ring_reset_write`` on the synthesized and final
       netlists included
   * - synthesized / placed cells
     - 27,682 / 36,512
     - 27,653 / 35,397
   * - outline
     - 59.724 x 312.39 um
     - 59.670 x 312.39 um

The partition's core is sized from its synthesized cell area at 52%, and
the mend took about 2 um2 of cells out, so the core lost one site of width
(1,065 sites in place of 1,066). The top's floorplan follows the partition,
so its die went from 378.0 x 756.0 um to 375.84 x 751.68 um and its column
channels from 11.988 to 11.610 um (``runs/scratchpad_route_8.rst``).

One mutant of the thirty survived, where sign-off 10 caught all thirty
(the draw changes with the RTL). It is mutant 0 of
``build/signoff/bank_pair/mutants/mutants.csv`` in that clone: bit 2 of
``s1_op`` stuck at 0 in one compare of the op decode of ``u_bank_0``
(``rtl/bank.sv`` line 234). The mutated netlist shows which compare it is:

::

  assign _1888_ = { _0436_[3], _0882_, _0436_[1:0] } == 4'ha;
  assign _0882_ = _0436_[2] & ~(_1049_[0]);

It is the compare with 10 (``OP_OR``), so the mutant also decodes op code
14 as OR. Op codes 12 to 15 fail the port stage's check (``op_unused``) and
are answered with an error response, so none reaches a bank, and no
sequence at the block's ports can tell this mutant from the design. Sign-off
draws its mutants from the partition alone, whose equivalence proof cannot
see that. No test was added for it, since none can catch it.
