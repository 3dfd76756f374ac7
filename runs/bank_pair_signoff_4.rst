bank_pair sign-off 4
====================

The fourth whole sign-off ran on commit 72953cd, whose top RTL has the port
stages' slot table copies (926a89e) and whose flow calls the layout tool's
own options through hooks. It ran from a clean clone beside the lock folder,
with four jobs, on the partition's layout, netlists and views of route 8
copied from the build cache, since the partition's RTL, constraints and
layout commands are those of sign-off 3. To check that the hooks change
nothing, the partition's clock stage was run again with the hooked scripts
on the cached placement: its DEF, netlist and report came out byte for byte
equal to the cached ones, apart from the tool's stamp line. The run took 48
minutes and ended in SIGNOFF PASS.

The partition's bench runs inside the top's bench, so this run also covers
the new top RTL at the partition's ports.

::

   PASS  crossings    7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  slack        36 of 36 items passed, 982 s
   PASS  bench        15 of 15 items passed, 1958 s
   PASS  coverage     3 of 3 items passed, 2031 s
   PASS  ir           2 of 2 items passed, 2291 s
   PASS  drc          3 of 3 items passed, 2442 s
   PASS  gatesim      22 of 22 items passed, 2530 s
   PASS  mutants      2 of 2 items passed, 2556 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bank_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3
     - Sign-off 4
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
   * - port register skew (ps)
     - not read
     - 122.6
   * - IR drop (% of supply, limit 1.0)
     - 0.26
     - 0.26
   * - power at TT (mW)
     - 40.3
     - 40.3
   * - mutants caught, all and control (%)
     - not read
     - 96.7 and 100

The DRC ran on 39 of the die's 192 windows, and 19,238 markers in nine rules
that stock blocks also break were not judged, as the run's notes say.
