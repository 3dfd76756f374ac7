bank_pair sign-off 9
====================

The ninth whole sign-off is the partition's part of ``make signoff`` on
commit 9b1d4ad: a fresh clone of that commit in the build folder, rebuilt
from synthesis to GDS and timing views, then one whole ``signoff run`` with
four jobs and ``--record``, beside top trials and the landing test on the
same machine. The partition's RTL, constraints and layout commands are those
of sign-off 8; its views stage now writes the abstract's supply straps as
pieces of 2.16 um (*Top floorplan*, section "Supply grid"), which the
partition's own sign-off does not read. The rebuilt layout gave the same
flow figures (views at SS +24.4 ps and +3.4 ps). The run took 47 minutes and
ended in SIGNOFF PASS, with the figures of sign-off 8. With ``--record`` the
record check writes the run's 19 figures to the record instead of comparing
them, so it reads not applicable; the lock check reads not applicable in a
clone under the build folder, and the landing test compares the locked
limits.

::

   PASS  slack        36 of 36 items passed, 886 s
   PASS  routing      6 of 6 items passed, 2007 s
   PASS  clocks       13 of 13 items passed, 2405 s
   PASS  power        4 of 4 items passed, 2189 s
   PASS  ir           2 of 2 items passed, 2518 s
   PASS  drc          3 of 3 items passed, 2751 s
   PASS  gatesim      22 of 22 items passed, 2816 s
   PASS  mutants      2 of 2 items passed, 2844 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bank_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 8
     - Sign-off 9
   * - setup, worst (SS func)
     - +37.3 ps
     - +37.3 ps
   * - hold, worst (SS shift)
     - +3.9 ps
     - +3.9 ps (``req_tag[41]`` into a queue entry)
   * - IR drop, VDD and VSS
     - 0.230%, 0.262%
     - 0.230%, 0.262% (1.83 mV)
   * - power
     - 40.33 mW
     - 40.33 mW
   * - synthesized / placed cells
     - 27,682 / 36,512
     - 27,682 / 36,512
   * - port register skew (figure), SS func clk item
     - 122.6 ps
     - 122.6 ps, 22.3 ps
