bank_pair sign-off 2
====================

The second whole sign-off ran on commit 7c50981 (RTL 85f1d6e) from a clean
checkout, with four jobs and --record, in 50 minutes. Between the two runs
each SRAM clock pin got a BUFx8 of its own beside its leaf driver, and hold
repair on the global routes was aimed at 12 ps. The verdict was SIGNOFF FAIL
on that run only because three pending rows no longer had a miss under them.
They are now removed, which leaves the crossings row alone.

::

   FAIL  clocks       13 of 15 items passed, 2924 s
         fail pending/slew/func/TT: nothing fails under the pending row bank_pair:clocks:slew/func/TT: remove the row
         fail pending/slew/shift/TT: nothing fails under the pending row bank_pair:clocks:slew/shift/TT: remove the row
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row bank_pair:record: remove the row
         note: 19 figures were written to runs/signoff.csv, not compared
   OPEN  crossings    1 of 2 items passed, 1739 s
         fail unlisted/func: 73 crossings with no [[crossing]] entry

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
   * - setup slack (ps)
     - +44.2
     - +37.3
   * - hold slack (ps)
     - +1.1
     - +3.9
   * - clock pin slew at TT (ps, limit 60)
     - 73.2
     - 49.0
   * - mean clock latency at SS (ps)
     - 317
     - 321
   * - IR drop (%, limit 1)
     - 0.23
     - 0.26
   * - power at TT (mW)
     - 40.2
     - 40.3
   * - cell area (um2)
     - 7,426
     - 7,462

The worst setup path is now a queue head's valid to the write data of
u_bank_0.u_sram_0, and the worst hold end an input (req_tag[41]) into a
queue entry. Routing, DRC (39 of 192 windows, as the command draws them),
LVS, equivalence, the testbench, gate simulation, coverage and mutants all
passed again. The SRAMs stay black boxes in DRC and LVS, and power and IR
drop rest on their typical model.
