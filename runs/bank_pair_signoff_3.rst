bank_pair sign-off 3
====================

The third whole sign-off ran on commit 32af389 (partition RTL 85f1d6e, the
layout of route 8) from a clean clone beside the lock folder, with four jobs,
after the make flow had rebuilt the partition to GDS and its views in about
six minutes. It took 56 minutes and ended in SIGNOFF PASS. The only change
since sign-off 2 is the configuration's five ``[[crossing]]`` entries for the
ring node: the two handshakes' request and acknowledge synchronizers, the two
reset synchronizers, and the held status and CTRL write data.

::

   PASS  crossings    7 of 7 items passed, 88 s
   PASS  slack        36 of 36 items passed, 2031 s
   PASS  clocks       13 of 13 items passed, 3332 s
   PASS  ir           2 of 2 items passed, 2772 s
   PASS  drc          3 of 3 items passed, 2806 s
   PASS  mutants      2 of 2 items passed, 3023 s
         note: survivor 0 (all): rtl/bank.sv:234: u_bank_0.s1_op[2] stuck at 0 in 's1_op == OP_W'(i)'
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bank_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 2
     - Sign-off 3
   * - setup slack (ps)
     - +37.3
     - +37.3
   * - hold slack (ps)
     - +3.9
     - +3.9
   * - clock pin slew at TT (ps, limit 60)
     - 49.0
     - 49.0
   * - mean clock latency at SS (ps)
     - 321
     - 321
   * - IR drop (%, limit 1)
     - 0.26
     - 0.26
   * - power at TT (mW)
     - 40.3
     - 40.3
   * - crossings
     - 73 unlisted
     - 7 of 7 items

The layout is the same as in sign-off 2, so every figure repeats. The one
surviving mutant of the draw sits on one comparator of the bank's op decode
in S1. It was not analysed here; the bars (26 of 30, 14 of 20) were met
with it. Paths into
the SRAMs, power and IR drop rest on the SRAM's typical-only model and are
estimates. DRC ran on 39 of the die's 192 windows, as the command draws them.
The antenna check has nothing to judge, since ASAP7 has no antenna rules.
